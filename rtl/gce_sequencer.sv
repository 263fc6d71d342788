// Brick sequencer, kernel memory and coefficient broadcast
//
// For each brick we walk 8 planes, 81 sweeps (dz, dy in -4..4) and 9 steps (dx in -4..4), one
// step per cycle. The step counters lead the kernel read by one cycle, so the charge reads of a
// sweep (word 0 at step 8 of the sweep before, words 1, 2 and 3 at steps 0, 1 and 5) and the
// kernel read of each step come from registers. Kernel word 25|dz| + 5|dy| + |dx|, lane = level,
// goes to the coefficient registers with its tags. Every compute register here freezes with the
// tiles, and the tags travel on to plane_ready in step with the tiles' accumulators.
module gce_sequencer
  import gce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        freeze,
  input  logic                        freeze_next,

  // Halves
  input  logic [1:0]                  half_loaded,
  input  logic [1:0][1:0]             half_level,
  output logic [1:0]                  half_take,
  output logic [1:0]                  half_release,

  // Charge reads
  output logic                        bank_read,
  output logic                        read_half,
  output logic [TILES-1:0]            read_upper,
  output logic [3:0]                  read_z,
  output logic [1:0]                  read_word,
  output logic [1:0]                  read_op,
  output logic [2:0]                  read_rotate,

  // Coefficient broadcast
  output logic [TILES-1:0][COEF_W-1:0] feed_coef,
  output logic [TILES-1:0][2:0]       feed_tag,

  // Planes at the accumulators
  output logic                        plane_ready,
  output logic [2:0]                  plane_z,
  output logic                        plane_half,
  output logic [1:0]                  plane_level,

  output logic                        missing_brick,
  output logic                        status_busy,

  // Kernel access
  input  logic                        kern_req,
  input  logic                        kern_we,
  input  logic [6:0]                  kern_addr,
  input  logic [1:0]                  kern_lane,
  input  logic [15:0]                 kern_wdata,
  input  logic [1:0]                  kern_wstrb,
  output logic                        kern_done,
  output logic                        kern_err,
  output logic [15:0]                 kern_rdata
);

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_STAGE = 2'd1;
  localparam logic [1:0] OP_HEAD  = 2'd2;
  localparam logic [1:0] OP_TAIL  = 2'd3;

  // Stages from the kernel output stage to the tiles' result registers: the coefficient
  // register, the tile input register, three MAC stages and the accumulator
  localparam int RESULT_DEPTH = 6;

  logic enable;

  assign enable = !freeze;

  // Step counters
  logic       step_valid;
  logic       step_half;
  logic [1:0] step_level;
  logic [2:0] step_z;
  logic [3:0] step_dz;
  logic [3:0] step_dy;
  logic [3:0] step_dx;

  logic       next_valid;
  logic       next_half;
  logic [1:0] next_level;
  logic [2:0] next_z;
  logic [3:0] next_dz;
  logic [3:0] next_dy;
  logic [3:0] next_dx;

  logic       start_half;
  logic       sweep_end;
  logic       plane_end;
  logic       brick_end;
  logic       start_ok;
  logic       brick_start;
  logic       kernel_block;

  assign sweep_end = step_dx == 4'd8;
  assign plane_end = sweep_end && step_dy == 4'd8 && step_dz == 4'd8;
  assign brick_end = plane_end && step_z == 3'd7;

  assign start_ok    = half_loaded[start_half] && !kernel_block;
  assign brick_start = enable && start_ok && (!step_valid || brick_end);

  always_comb begin
    next_valid = step_valid;
    next_half  = step_half;
    next_level = step_level;
    next_z     = step_z;
    next_dz    = step_dz;
    next_dy    = step_dy;
    next_dx    = step_dx + 4'd1;
    if (sweep_end) begin
      next_dx = '0;
      next_dy = step_dy + 4'd1;
      if (step_dy == 4'd8) begin
        next_dy = '0;
        next_dz = step_dz + 4'd1;
        if (step_dz == 4'd8) begin
          next_dz = '0;
          next_z  = step_z + 3'd1;
        end
      end
    end
    if (!step_valid || brick_end) begin
      next_valid = start_ok;
      if (start_ok) begin
        next_half  = start_half;
        next_level = half_level[start_half];
        next_z     = '0;
        next_dz    = '0;
        next_dy    = '0;
        next_dx    = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_half  <= 1'b0;
      step_level <= '0;
      step_z     <= '0;
      step_dz    <= '0;
      step_dy    <= '0;
      step_dx    <= '0;
      start_half <= 1'b0;
    end else if (enable) begin
      step_valid <= next_valid;
      step_half  <= next_half;
      step_level <= next_level;
      step_z     <= next_z;
      step_dz    <= next_dz;
      step_dy    <= next_dy;
      step_dx    <= next_dx;
      if (brick_start) begin
        start_half <= !start_half;
      end
    end
  end

  assign half_take = brick_start ? (start_half ? 2'b10 : 2'b01) : 2'b00;

  // Charge read register
  // Word 0 of a row is read one cycle ahead of the sweep's first step, so it comes from the
  // counters' next state.
  logic                 read_request;
  logic                 read_request_next;
  logic                 read_last;
  logic [1:0]           read_op_stored;
  logic [TILES-1:0]     row_upper;
  logic [3:0]           row_z;
  logic [3:0]           row_dy;
  logic                 row_half;
  logic [1:0]           row_word;
  logic [1:0]           row_op;
  logic                 row_last;

  always_comb begin
    read_request_next = 1'b1;
    row_half = step_half;
    row_z    = 4'(step_z) + step_dz;
    row_dy   = step_dy;
    row_word = 2'd0;
    row_op   = OP_NONE;
    row_last = 1'b0;
    if (next_valid && next_dx == 4'd0) begin
      row_half = next_half;
      row_z    = 4'(next_z) + next_dz;
      row_dy   = next_dy;
      row_word = 2'd0;
      row_op   = OP_STAGE;
    end else if (step_valid && step_dx == 4'd0) begin
      row_word = 2'd1;
      row_op   = OP_HEAD;
    end else if (step_valid && step_dx == 4'd1) begin
      row_word = 2'd2;
      row_op   = OP_TAIL;
    end else if (step_valid && step_dx == 4'd5) begin
      row_word = 2'd3;
      row_op   = OP_TAIL;
      row_last = step_z == 3'd7 && step_dz == 4'd8 && step_dy == 4'd8;
    end else begin
      read_request_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else if (enable) begin
      read_request <= read_request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      read_half      <= row_half;
      read_z         <= row_z;
      read_upper     <= row_upper;
      read_rotate    <= row_dy[2:0];
      read_word      <= row_word;
      read_op_stored <= row_op;
      read_last      <= row_last;
    end
  end

  // Bank b holds row y' = dy + 4 + ((b - dy - 4) mod 8), which is in the upper block of 8 rows
  // exactly when b < dy + 4.
  for (genvar b = 0; b < TILES; b++) begin : g_upper
    assign row_upper[b] = 4'(b) < row_dy;
  end

  assign read_op = read_request ? read_op_stored : OP_NONE;

  // The banks are read exactly when the read register is valid and not frozen. We register
  // that from the next state and the first stall stage, so the bank port select is a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
    end else begin
      bank_read <= (enable ? read_request_next : read_request) && !freeze_next;
    end
  end

  assign half_release = (bank_read && read_last) ? (read_half ? 2'b10 : 2'b01) : 2'b00;

  // Kernel read stage
  logic       kernel_valid;
  logic       kernel_first;
  logic       kernel_last;
  logic [1:0] kernel_level;
  logic [2:0] kernel_z;
  logic       kernel_half;
  logic [6:0] kernel_addr;
  logic [6:0] step_addr;

  function automatic logic [2:0] magnitude(input logic [3:0] index);
    return index < 4'd4 ? 3'(4'd4 - index) : 3'(index - 4'd4);
  endfunction

  assign step_addr = 7'(25 * magnitude(step_dz)) + 7'(5 * magnitude(step_dy)) + 7'(magnitude(step_dx));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_valid <= 1'b0;
      kernel_first <= 1'b0;
      kernel_last  <= 1'b0;
    end else if (enable) begin
      kernel_valid <= step_valid;
      kernel_first <= step_valid && step_dx == '0 && step_dy == '0 && step_dz == '0;
      kernel_last  <= step_valid && plane_end;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      kernel_level <= step_level;
      kernel_z     <= step_z;
      kernel_half  <= step_half;
      kernel_addr  <= step_addr;
    end
  end

  // Kernel memory
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE
  } access_state_t;

  access_state_t access_state;
  logic          access_active;
  logic          access_seen;
  logic          access_new;
  logic [63:0]   access_word;
  logic          memory_enable;
  logic          memory_write;
  logic [6:0]    memory_addr;
  logic          memory_hold;
  logic [63:0]   memory_rdata;
  logic [15:0]   lane_merged;
  logic [15:0]   lane_old;

  assign access_active = access_state != ACCESS_IDLE;

  always_comb begin
    if (access_active) begin
      memory_enable = access_state == ACCESS_READ || access_state == ACCESS_WRITE;
      memory_write  = access_state == ACCESS_WRITE;
      memory_addr   = kern_addr;
    end else begin
      memory_enable = kernel_valid && enable;
      memory_write  = 1'b0;
      memory_addr   = kernel_addr;
    end
  end

  // An access reads its word back in the cycle after the read, frozen or not
  assign memory_hold = freeze && !access_active;

  sram_128x64 u_kernel (
    .clk         (clk),
    .ce          (memory_enable),
    .we          (memory_write),
    .addr        (memory_addr),
    .wdata       (access_word),
    .hold        (memory_hold),
    .test_enable (scan_en),
    .rdata       (memory_rdata)
  );

  // Kernel access port
  // A request is taken only with no brick in flight, and a request seen in the same cycle as a
  // possible brick start holds that start off.
  assign access_new   = kern_req && !access_seen && !access_active;
  assign kernel_block = access_active || (access_new && !status_busy);

  assign lane_old       = memory_rdata[16*kern_lane +: 16];
  assign lane_merged[7:0]  = kern_wstrb[0] ? kern_wdata[7:0] : lane_old[7:0];
  assign lane_merged[15:8] = kern_wstrb[1] ? kern_wdata[15:8] : lane_old[15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_seen  <= 1'b0;
      kern_done    <= 1'b0;
      kern_err     <= 1'b0;
    end else begin
      kern_done <= 1'b0;
      kern_err  <= 1'b0;
      if (!kern_req) begin
        access_seen <= 1'b0;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (access_new) begin
            if (status_busy) begin
              kern_done   <= 1'b1;
              kern_err    <= 1'b1;
              access_seen <= 1'b1;
            end else begin
              access_state <= ACCESS_READ;
            end
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_CAPTURE;
        end
        ACCESS_CAPTURE: begin
          if (kern_we) begin
            access_state <= ACCESS_WRITE;
          end else begin
            access_state <= ACCESS_IDLE;
            kern_done    <= 1'b1;
            access_seen  <= 1'b1;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
          kern_done    <= 1'b1;
          access_seen  <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_CAPTURE) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (kern_lane == 2'(lane)) begin
          access_word[16*lane +: 16] <= lane_merged;
        end else begin
          access_word[16*lane +: 16] <= memory_rdata[16*lane +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kern_rdata <= '0;
    end else if (access_state == ACCESS_CAPTURE && !kern_we) begin
      kern_rdata <= lane_old;
    end else if (access_new && status_busy) begin
      kern_rdata <= '0;
    end
  end

  // Kernel output stage
  // The lane select and tags follow the read by one stage, so they meet the memory output.
  logic       output_valid;
  logic       output_first;
  logic       output_last;
  logic [1:0] output_level;
  logic [2:0] output_z;
  logic       output_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_first <= 1'b0;
      output_last  <= 1'b0;
    end else if (enable) begin
      output_valid <= kernel_valid;
      output_first <= kernel_first;
      output_last  <= kernel_last;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      output_level <= kernel_level;
      output_z     <= kernel_z;
      output_half  <= kernel_half;
    end
  end

  // Coefficient registers, one copy per tile
  logic [COEF_W-1:0] coef_lane;

  assign coef_lane = memory_rdata[16*output_level +: 16];

  for (genvar t = 0; t < TILES; t++) begin : g_coef
    logic              coef_clk;
    logic [COEF_W-1:0] coef;
    logic [2:0]        tag;

    gce_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef <= coef_lane;
      if (!rst_n) begin
        tag <= '0;
      end else begin
        tag <= {output_valid, output_first, output_last};
      end
    end

    assign feed_coef[t] = coef;
    assign feed_tag[t]  = tag;
  end

  // Plane tracking to the tiles' result registers
  logic [RESULT_DEPTH-1:0]      track_last;
  logic [RESULT_DEPTH-1:0][2:0] track_z;
  logic [RESULT_DEPTH-1:0]      track_half;
  logic [RESULT_DEPTH-1:0][1:0] track_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_last <= '0;
    end else if (enable) begin
      track_last <= {track_last[RESULT_DEPTH-2:0], output_last};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      track_z     <= {track_z[RESULT_DEPTH-2:0], output_z};
      track_half  <= {track_half[RESULT_DEPTH-2:0], output_half};
      track_level <= {track_level[RESULT_DEPTH-2:0], output_level};
    end
  end

  assign plane_ready = track_last[RESULT_DEPTH-1];
  assign plane_z     = track_z[RESULT_DEPTH-1];
  assign plane_half  = track_half[RESULT_DEPTH-1];
  assign plane_level = track_level[RESULT_DEPTH-1];

  // Bricks in flight, from the start to the last product of plane 7
  logic [1:0] bricks_in_flight;
  logic       brick_done;

  assign brick_done = enable && plane_ready && plane_z == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bricks_in_flight <= '0;
    end else if (brick_start && !brick_done) begin
      bricks_in_flight <= bricks_in_flight + 2'd1;
    end else if (brick_done && !brick_start) begin
      bricks_in_flight <= bricks_in_flight - 2'd1;
    end
  end

  assign status_busy = bricks_in_flight != '0;

  // Missing brick
  // Raised only once the earlier brick has left the accumulators, so it always completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing_brick <= 1'b0;
    end else begin
      missing_brick <= !status_busy && !half_loaded[start_half];
    end
  end

endmodule
