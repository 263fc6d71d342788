// Input beat counter and writer to the charge banks and potential memories
//
// We count the beats of each brick (512 charge beats, then 128 prefill beats) and split every
// 128-bit beat into two 64-bit writes. Charge words wait in one pending register for a cycle in
// which the banks are not read; prefill words go to the potential memories at once. A beat is
// taken from the FIFO only while its target half (or potential memory) is free, and a half
// counts as loaded once the last word of beat 639 has been written.
module gce_charge_writer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            beat_valid,
  input  logic [127:0]    beat_data,
  input  logic [2:0]      beat_user,
  input  logic            beat_last,
  output logic            beat_pop,

  input  logic            bank_read,
  output logic            charge_wr_valid,
  output logic [2:0]      charge_wr_bank,
  output logic [7:0]      charge_wr_addr,
  output logic [63:0]     charge_wr_data,

  output logic            pot_wr_en,
  output logic            pot_wr_half,
  output logic [7:0]      pot_wr_addr,
  output logic [63:0]     pot_wr_data,

  input  logic [1:0]      half_take,
  input  logic [1:0]      half_release,
  input  logic [1:0]      pot_release,
  output logic [1:0]      half_loaded,
  output logic [1:0][1:0] half_level,

  output logic            format_error
);

  localparam int CHARGE_BEATS = 512;
  localparam int LAST_BEAT    = 639;

  // Beat position
  logic [9:0] beat_count;
  logic       word_select;
  logic       load_half;
  logic       beat_prefill;
  logic       beat_final;

  // Pending word
  logic       pending_valid;
  logic       pending_prefill;
  logic       pending_half;
  logic [2:0] pending_bank;
  logic [7:0] pending_addr;
  logic [63:0] pending_data;
  logic       pending_final;

  // Half state
  logic [1:0] half_in_use;
  logic [1:0] pot_busy;

  logic       accept;
  logic       target_free;
  logic       load;

  assign beat_prefill = beat_count >= 10'(CHARGE_BEATS);
  assign beat_final   = beat_count == 10'(LAST_BEAT);

  assign accept      = pending_valid && (pending_prefill || !bank_read);
  assign target_free = beat_prefill ? !pot_busy[load_half]
                                    : !(half_loaded[load_half] || half_in_use[load_half]);
  assign load        = beat_valid && target_free && (!pending_valid || accept);
  assign beat_pop    = load && word_select;

  // Beat counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count  <= '0;
      word_select <= 1'b0;
      load_half   <= 1'b0;
    end else if (load) begin
      word_select <= !word_select;
      if (word_select) begin
        if (beat_final) begin
          beat_count <= '0;
          load_half  <= !load_half;
        end else begin
          beat_count <= beat_count + 10'd1;
        end
      end
    end
  end

  // Pending word
  // Charge beat b holds row y' = b[4:1] of plane z' = b[8:5], x' from 8*b[0]. Prefill beat
  // 512 + p fills potential words 2p and 2p+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (load) begin
      pending_valid <= 1'b1;
    end else if (accept) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pending_prefill <= beat_prefill;
      pending_half    <= load_half;
      pending_bank    <= beat_count[3:1];
      pending_final   <= beat_final && word_select;
      pending_data    <= word_select ? beat_data[127:64] : beat_data[63:0];
      if (beat_prefill) begin
        pending_addr <= {beat_count[6:0], word_select};
      end else begin
        pending_addr <= {load_half, beat_count[4], beat_count[8:5], beat_count[0], word_select};
      end
    end
  end

  assign charge_wr_valid = pending_valid && !pending_prefill;
  assign charge_wr_bank  = pending_bank;
  assign charge_wr_addr  = pending_addr;
  assign charge_wr_data  = pending_data;

  assign pot_wr_en   = pending_valid && pending_prefill;
  assign pot_wr_half = pending_half;
  assign pot_wr_addr = pending_addr;
  assign pot_wr_data = pending_data;

  // Level of each half, from beat 0
  always_ff @(posedge clk) begin
    if (load && beat_count == '0 && !word_select) begin
      half_level[load_half] <= beat_user[1:0];
    end
  end

  // Half and potential memory state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_loaded <= '0;
      half_in_use <= '0;
      pot_busy    <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (accept && pending_final && pending_half == 1'(h)) begin
          half_loaded[h] <= 1'b1;
          pot_busy[h]    <= 1'b1;
        end else begin
          if (half_take[h]) begin
            half_loaded[h] <= 1'b0;
          end
          if (pot_release[h]) begin
            pot_busy[h] <= 1'b0;
          end
        end
        if (half_take[h]) begin
          half_in_use[h] <= 1'b1;
        end else if (half_release[h]) begin
          half_in_use[h] <= 1'b0;
        end
      end
    end
  end

  // Format check
  // Kind and tlast are only compared with the position, the beat is still written by its count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_error <= 1'b0;
    end else begin
      format_error <= beat_pop && (beat_user[2] != beat_prefill || beat_last != beat_final);
    end
  end

endmodule
