// Drain, potential unit and register file, unmutated and mutated side by side
module harness #(
  parameter int RESET_EDGES = 10   // least edges the core reset is held low
) (
  input  logic                 clk,
  input  logic                 reset_request,

  input  logic                 stall_reg,
  input  logic                 hold_reg,
  input  logic                 plane_ready,
  input  logic [2:0]           plane_z,
  input  logic                 plane_half,
  input  logic [1:0]           plane_level,
  input  logic [8*44-1:0]      res_data,
  input  logic [23:0]          shift,
  input  logic                 pot_wr_en,
  input  logic                 pot_wr_half,
  input  logic [7:0]           pot_wr_addr,
  input  logic [63:0]          pot_wr_data,
  input  logic [127:0]         prefill_free,

  input  logic                 request,
  input  logic                 request_write,
  input  logic [11:2]          request_address,
  input  logic [31:0]          request_wdata,
  input  logic [3:0]           request_wstrb,
  input  logic                 status_busy,
  input  logic                 status_stall,
  input  logic                 status_hold,
  input  logic [1:0]           status_loaded,
  input  logic                 count_stall_output,
  input  logic                 count_stall_input,
  input  logic                 count_brick,
  input  logic                 format_error,
  input  logic                 kern_done,
  input  logic                 kern_err,
  input  logic [15:0]          kern_rdata,

  output logic                 bad_report,
  output logic                 bad_answer
);

  // Core reset, low from the start and for at least RESET_EDGES sampled edges. Every other
  // register starts at any value, independently in the two copies.
  logic       released = 1'b0;
  logic [3:0] low_edges = 4'd0;
  logic       started = 1'b0;
  logic       core_rst_n;

  assign core_rst_n = released;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!released) begin
      if (low_edges != 4'hF)
        low_edges <= low_edges + 4'd1;
      if (32'(low_edges) >= RESET_EDGES - 1 && !reset_request)
        released <= 1'b1;
    end else if (reset_request) begin
      released <= 1'b0;
      low_edges <= '0;
    end
  end

  // One drain feeds both potential units
  logic [7:0][2:0] feed_res_sel;
  logic            result_valid;
  logic [43:0]     result_data;
  logic [2:0]      result_z;
  logic            result_half;
  logic [5:0]      result_shift;

  gce_drain u_drain (
    .clk (clk), .rst_n (core_rst_n), .stall_reg (stall_reg), .hold_reg (hold_reg),
    .plane_ready (plane_ready), .plane_z (plane_z), .plane_half (plane_half), .plane_level (plane_level), .shift (shift),
    .feed_res_sel (feed_res_sel), .res_data (res_data),
    .result_valid (result_valid), .result_data (result_data), .result_z (result_z),
    .result_half (result_half), .result_shift (result_shift)
  );

  // Unmutated and mutated units
  logic [1:0]   gold_release, gate_release;
  logic         gold_beat_valid, gate_beat_valid;
  logic [127:0] gold_beat_data, gate_beat_data;
  logic         gold_beat_last, gate_beat_last;
  logic         gold_saturation, gate_saturation;

  gce_potential u_gold_potential (
    .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .hold_reg (hold_reg),
    .result_valid (result_valid), .result_data (result_data), .result_z (result_z),
    .result_half (result_half), .result_shift (result_shift),
    .pot_wr_en (pot_wr_en), .pot_wr_half (pot_wr_half), .pot_wr_addr (pot_wr_addr), .pot_wr_data (pot_wr_data),
    .pot_release (gold_release), .beat_valid (gold_beat_valid), .beat_data (gold_beat_data),
    .beat_last (gold_beat_last), .saturation (gold_saturation), .prefill_free (prefill_free)
  );

  gce_potential_m u_gate_potential (
    .clk (clk), .rst_n (core_rst_n), .scan_en (1'b0), .hold_reg (hold_reg),
    .result_valid (result_valid), .result_data (result_data), .result_z (result_z),
    .result_half (result_half), .result_shift (result_shift),
    .pot_wr_en (pot_wr_en), .pot_wr_half (pot_wr_half), .pot_wr_addr (pot_wr_addr), .pot_wr_data (pot_wr_data),
    .pot_release (gate_release), .beat_valid (gate_beat_valid), .beat_data (gate_beat_data),
    .beat_last (gate_beat_last), .saturation (gate_saturation), .prefill_free (prefill_free)
  );

  logic        gold_acknowledge, gate_acknowledge;
  logic        gold_response_error, gate_response_error;
  logic [31:0] gold_response_rdata, gate_response_rdata;
  logic [23:0] gold_shift, gate_shift;
  logic        gold_kern_req, gate_kern_req;
  logic        gold_kern_we, gate_kern_we;
  logic [6:0]  gold_kern_addr, gate_kern_addr;
  logic [1:0]  gold_kern_lane, gate_kern_lane;
  logic [15:0] gold_kern_wdata, gate_kern_wdata;
  logic [1:0]  gold_kern_wstrb, gate_kern_wstrb;
  logic [31:0] gold_saturated_count, gate_saturated_count;
  logic        gold_error_saturation, gate_error_saturation;

  gce_regfile u_gold_regfile (
    .clk (clk), .rst_n (core_rst_n),
    .request (request), .request_write (request_write), .request_address (request_address),
    .request_wdata (request_wdata), .request_wstrb (request_wstrb),
    .acknowledge (gold_acknowledge), .response_error (gold_response_error), .response_rdata (gold_response_rdata),
    .status_busy (status_busy), .status_stall (status_stall), .status_hold (status_hold),
    .status_loaded (status_loaded), .count_stall_output (count_stall_output),
    .count_stall_input (count_stall_input), .count_brick (count_brick), .format_error (format_error),
    .saturation (gold_saturation), .shift (gold_shift),
    .kern_req (gold_kern_req), .kern_we (gold_kern_we), .kern_addr (gold_kern_addr), .kern_lane (gold_kern_lane),
    .kern_wdata (gold_kern_wdata), .kern_wstrb (gold_kern_wstrb),
    .kern_done (kern_done), .kern_err (kern_err), .kern_rdata (kern_rdata),
    .debug_saturated_count (gold_saturated_count), .debug_error_saturation (gold_error_saturation)
  );

  gce_regfile_m u_gate_regfile (
    .clk (clk), .rst_n (core_rst_n),
    .request (request), .request_write (request_write), .request_address (request_address),
    .request_wdata (request_wdata), .request_wstrb (request_wstrb),
    .acknowledge (gate_acknowledge), .response_error (gate_response_error), .response_rdata (gate_response_rdata),
    .status_busy (status_busy), .status_stall (status_stall), .status_hold (status_hold),
    .status_loaded (status_loaded), .count_stall_output (count_stall_output),
    .count_stall_input (count_stall_input), .count_brick (count_brick), .format_error (format_error),
    .saturation (gate_saturation), .shift (gate_shift),
    .kern_req (gate_kern_req), .kern_we (gate_kern_we), .kern_addr (gate_kern_addr), .kern_lane (gate_kern_lane),
    .kern_wdata (gate_kern_wdata), .kern_wstrb (gate_kern_wstrb),
    .kern_done (kern_done), .kern_err (kern_err), .kern_rdata (kern_rdata),
    .debug_saturated_count (gate_saturated_count), .debug_error_saturation (gate_error_saturation)
  );

  // From the first reset edge on: the report's registers, and what the register file answers
  // and drives whenever the other side may take it
  assign bad_report = started &&
    (gold_saturated_count != gate_saturated_count || gold_error_saturation != gate_error_saturation);

  assign bad_answer = started &&
    (gold_acknowledge != gate_acknowledge || gold_shift != gate_shift ||
     gold_kern_req != gate_kern_req || gold_kern_we != gate_kern_we ||
     (gold_acknowledge && (gold_response_error != gate_response_error ||
                           gold_response_rdata != gate_response_rdata)) ||
     (gold_kern_req && (gold_kern_addr != gate_kern_addr || gold_kern_lane != gate_kern_lane ||
                        gold_kern_wdata != gate_kern_wdata || gold_kern_wstrb != gate_kern_wstrb)));

  always_comb begin
    assert (!bad_report);
    assert (!bad_answer);
  end

endmodule
