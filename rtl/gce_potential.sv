// Potential unit and the two potential memories
//
// Each 44-bit result from the drain is shifted right by its plane's shift with round half to
// even, saturated to 32 bits and added with saturation to its prefill, which we read from the
// brick's potential memory. Four potentials make one 128-bit output beat. The arithmetic is
// spread over four register stages (shift with the round bits, increment and saturation,
// prefill capture, prefill add), and like the drain it freezes only for output back-pressure.
// A flag follows each potential that saturated in either step, and we pulse saturation once
// for it as it leaves the last stage.
module gce_potential
  import gce_pkg::MAC_COLUMNS;
  import gce_pkg::ACC_W;
  import gce_pkg::POT_W;
  import gce_pkg::SHIFT_W;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     hold_reg,

  input  logic                     result_valid,
  input  logic [ACC_W-1:0]         result_data,
  input  logic [2:0]               result_z,
  input  logic                     result_half,
  input  logic [SHIFT_W-1:0]       result_shift,

  input  logic                     pot_wr_en,
  input  logic                     pot_wr_half,
  input  logic [7:0]               pot_wr_addr,
  input  logic [63:0]              pot_wr_data,
  output logic [1:0]               pot_release,

  output logic                     beat_valid,
  output logic [4*POT_W-1:0]       beat_data,
  output logic                     beat_last,
  output logic                     saturation
);

  localparam logic [2:0] LAST_X = 3'(MAC_COLUMNS - 1);

  // Hold, two stages
  logic hold_stage1;
  logic hold_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_stage1 <= 1'b0;
      hold_stage2 <= 1'b0;
    end else begin
      hold_stage1 <= hold_reg;
      hold_stage2 <= hold_stage1;
    end
  end

  // Plane shift and input position
  logic [SHIFT_W-1:0] shift_amount;
  logic [2:0]         in_x;
  logic [2:0]         in_y;

  always_ff @(posedge clk) begin
    if (!hold_stage2) begin
      shift_amount <= result_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_x <= '0;
      in_y <= '0;
    end else if (result_valid && !hold_stage2) begin
      if (in_x == LAST_X) begin
        in_x <= '0;
        in_y <= in_y + 3'd1;
      end else begin
        in_x <= in_x + 3'd1;
      end
    end
  end

  // Stage 1: floor of the shift, guard and sticky bits
  // A shift of ACC_W or more always rounds to zero because |S| < 2^(ACC_W-1).
  logic [ACC_W-1:0] shifted;
  logic             guard;
  logic             sticky;
  logic             shift_out;

  always_comb begin
    shifted   = ACC_W'($signed(result_data) >>> shift_amount);
    shift_out = shift_amount >= SHIFT_W'(ACC_W);
    guard     = 1'b0;
    sticky    = 1'b0;
    for (int i = 0; i < ACC_W; i++) begin
      if (i + 1 == int'(shift_amount)) begin
        guard = result_data[i];
      end
      if (i + 1 < int'(shift_amount)) begin
        sticky = sticky | result_data[i];
      end
    end
  end

  logic             s1_valid;
  logic [ACC_W-1:0] s1_floor;
  logic             s1_round_up;
  logic [2:0]       s1_x;
  logic [2:0]       s1_y;
  logic [2:0]       s1_z;
  logic             s1_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!hold_stage2) begin
      s1_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_stage2) begin
      s1_floor    <= shift_out ? '0 : shifted;
      s1_round_up <= !shift_out && guard && (sticky || shifted[0]);
      s1_x        <= in_x;
      s1_y        <= in_y;
      s1_z        <= result_z;
      s1_half     <= result_half;
    end
  end

  // Prefill read, issued with the stage 2 load
  logic       read_enable;
  logic [7:0] read_addr;

  assign read_enable = s1_valid && !hold_stage2;
  assign read_addr   = {s1_z, s1_y, s1_x[2:1]};

  // Potential memories
  // Prefill writes never collide with reads of the same memory, because a memory takes a new
  // brick only after its release. The write still wins if they do, since input never freezes.
  logic [1:0][63:0] memory_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_memory
    logic       write_here;
    logic       read_here;
    logic       memory_ce;
    logic [7:0] memory_addr;

    assign write_here  = pot_wr_en && (pot_wr_half == 1'(h));
    assign read_here   = read_enable && (s1_half == 1'(h));
    assign memory_ce   = write_here || read_here;
    assign memory_addr = write_here ? pot_wr_addr : read_addr;

    sram_256x64 u_memory (
      .clk         (clk),
      .ce          (memory_ce),
      .we          (write_here),
      .addr        (memory_addr),
      .wdata       (pot_wr_data),
      .hold        (hold_stage2),
      .test_enable (scan_en),
      .rdata       (memory_rdata[h])
    );
  end

  // Stage 2: round and saturate to 32 bits
  logic [ACC_W-1:0] rounded;
  logic             rounded_fits;
  logic [POT_W-1:0] rounded_saturated;

  assign rounded           = s1_floor + ACC_W'(s1_round_up);
  assign rounded_fits      = (&rounded[ACC_W-1:POT_W-1]) || !(|rounded[ACC_W-1:POT_W-1]);
  assign rounded_saturated = rounded_fits ? rounded[POT_W-1:0] : {rounded[ACC_W-1], {(POT_W-1){!rounded[ACC_W-1]}}};

  logic             s2_valid;
  logic [POT_W-1:0] s2_value;
  logic             s2_saturated;
  logic [2:0]       s2_x;
  logic             s2_half;
  logic             s2_brick_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!hold_stage2) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_stage2) begin
      s2_value      <= rounded_saturated;
      s2_saturated  <= !rounded_fits;
      s2_x          <= s1_x;
      s2_half       <= s1_half;
      s2_brick_last <= (s1_z == 3'd7) && (s1_y == 3'd7) && (s1_x == LAST_X);
    end
  end

  // Stage 3: prefill lane from the memory output
  // The memory read takes most of the cycle, so the prefill is registered before the add.
  logic [63:0]      prefill_word;

  assign prefill_word = memory_rdata[s2_half];

  logic             s3_valid;
  logic [POT_W-1:0] s3_value;
  logic             s3_saturated;
  logic [POT_W-1:0] s3_prefill;
  logic [2:0]       s3_x;
  logic             s3_brick_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (!hold_stage2) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_stage2) begin
      s3_value      <= s2_value;
      s3_saturated  <= s2_saturated;
      s3_prefill    <= s2_x[0] ? prefill_word[63:32] : prefill_word[31:0];
      s3_x          <= s2_x;
      s3_brick_last <= s2_brick_last;
    end
  end

  // Stage 4: add the prefill with saturation
  logic [POT_W:0]   sum;
  logic             sum_fits;
  logic [POT_W-1:0] sum_saturated;

  assign sum           = {s3_value[POT_W-1], s3_value} + {s3_prefill[POT_W-1], s3_prefill};
  assign sum_fits      = sum[POT_W] == sum[POT_W-1];
  assign sum_saturated = sum_fits ? sum[POT_W-1:0] : {sum[POT_W], {(POT_W-1){!sum[POT_W]}}};

  logic             s4_valid;
  logic [POT_W-1:0] s4_potential;
  logic             s4_saturated;
  logic [2:0]       s4_x;
  logic             s4_brick_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (!hold_stage2) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_stage2) begin
      s4_potential  <= sum_saturated;
      s4_saturated  <= s3_saturated || !sum_fits;
      s4_x          <= s3_x;
      s4_brick_last <= s3_brick_last;
    end
  end

  // Saturation event, once for each potential that leaves stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation <= 1'b0;
    end else begin
      saturation <= s4_valid && s4_saturated && !hold_stage2;
    end
  end

  // Memory release after the brick's last prefill has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pot_release <= '0;
    end else begin
      pot_release[0] <= s2_valid && s2_brick_last && !hold_stage2 && !s2_half;
      pot_release[1] <= s2_valid && s2_brick_last && !hold_stage2 && s2_half;
    end
  end

  // Beat packing
  // The beat goes out with its highest lane, lane 3, or lane 2 when x = 7 is padding.
  logic [2:0][POT_W-1:0] lanes;
  logic                  beat_end;

  assign beat_end = (s4_x[1:0] == 2'd3) || (s4_x == LAST_X);

  for (genvar i = 0; i < 3; i++) begin : g_lane
    always_ff @(posedge clk) begin
      if (s4_valid && !hold_stage2 && (s4_x[1:0] == 2'(i))) begin
        lanes[i] <= s4_potential;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (s4_x[1:0] == 2'(i)) begin
        beat_data[POT_W*i +: POT_W] = s4_potential;
      end else if (i < 3 && s4_x[1:0] > 2'(i)) begin
        beat_data[POT_W*i +: POT_W] = lanes[i % 3];
      end else begin
        beat_data[POT_W*i +: POT_W] = '0;
      end
    end
  end

  assign beat_valid = s4_valid && beat_end && !hold_stage2;
  assign beat_last  = s4_brick_last;

endmodule
