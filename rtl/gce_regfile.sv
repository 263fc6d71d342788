// Register file and counters on clk. We take a request from the AXI4-Lite side
// only after seeing it low since the last one, so a request left over from
// before a reset is never executed. Registers answer in one cycle, and kernel
// accesses on kern_done (unanswered if the request has dropped meanwhile).
module gce_regfile
  import gce_pkg::MAC_COLUMNS;
  import gce_pkg::SHIFT_W;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Request from the AXI4-Lite side
  input  logic                   request,
  input  logic                   request_write,
  input  logic [11:2]            request_address,
  input  logic [31:0]            request_wdata,
  input  logic [3:0]             request_wstrb,
  output logic                   acknowledge,
  output logic                   response_error,
  output logic [31:0]            response_rdata,

  // Status and events
  input  logic                   status_busy,
  input  logic                   status_stall,
  input  logic                   status_hold,
  input  logic [1:0]             status_loaded,
  input  logic                   count_stall_output,
  input  logic                   count_stall_input,
  input  logic                   count_brick,
  input  logic                   format_error,
  input  logic                   saturation,
  output logic [4*SHIFT_W-1:0]   shift,

  // Kernel window
  output logic                   kern_req,
  output logic                   kern_we,
  output logic [6:0]             kern_addr,
  output logic [1:0]             kern_lane,
  output logic [15:0]            kern_wdata,
  output logic [1:0]             kern_wstrb,
  input  logic                   kern_done,
  input  logic                   kern_err,
  input  logic [15:0]            kern_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4743_0000 + 32'(MAC_COLUMNS);

  localparam logic [8:0] ADDR_ID           = 9'h000;
  localparam logic [8:0] ADDR_STATUS       = 9'h001;
  localparam logic [8:0] ADDR_SHIFT        = 9'h002;
  localparam logic [8:0] ADDR_BRICKS       = 9'h003;
  localparam logic [8:0] ADDR_STALL_OUTPUT = 9'h004;
  localparam logic [8:0] ADDR_STALL_INPUT  = 9'h005;
  localparam logic [8:0] ADDR_ERROR        = 9'h006;
  localparam logic [8:0] ADDR_SATURATED    = 9'h007;

  logic request_sampled;
  logic request_armed;
  logic start;
  logic kernel_access;
  logic register_access;
  logic register_write;
  logic kernel_finished;
  logic error_clear;
  logic saturation_clear;
  logic [8:0] word;
  logic [31:0] register_rdata;

  logic [SHIFT_W-1:0] shift_level [4];
  logic [31:0] brick_count;
  logic [31:0] stall_output_count;
  logic [31:0] stall_input_count;
  logic error_format;
  logic error_saturation;
  logic [31:0] saturated_count;

  // Request handshake
  // The request clears asynchronously with the AXI4-Lite reset, so we sample
  // it once before the decode to give every flop below the same value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_sampled <= 1'b0;
      request_armed <= 1'b0;
    end else begin
      request_sampled <= request;
      if (!request_sampled) begin
        request_armed <= 1'b1;
      end else if (start) begin
        request_armed <= 1'b0;
      end
    end
  end

  assign kernel_access = request_address[11];
  assign word = request_address[10:2];
  assign start = request_sampled && request_armed && !acknowledge && !kern_req;
  assign register_access = start && !kernel_access;
  assign register_write = register_access && request_write;

  // An access whose request has dropped (armed again) finishes without an answer
  assign kernel_finished = kern_req && kern_done && request_sampled && !request_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (register_access || kernel_finished) begin
      acknowledge <= 1'b1;
    end else if (!request_sampled) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      response_error <= 1'b0;
      response_rdata <= register_rdata;
    end else if (kernel_finished) begin
      response_error <= kern_err;
      response_rdata <= kern_err ? 32'h0 : {16'h0, kern_rdata};
    end
  end

  // Kernel port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kern_req <= 1'b0;
    end else if (start && kernel_access) begin
      kern_req <= 1'b1;
    end else if (kern_done) begin
      kern_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kern_we <= 1'b0;
    end else if (start && kernel_access) begin
      kern_we <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start && kernel_access) begin
      kern_addr <= request_address[10:4];
      kern_lane <= request_address[3:2];
      kern_wdata <= request_wdata[15:0];
      kern_wstrb <= request_wstrb[1:0];
    end
  end

  // SHIFT
  always_ff @(posedge clk) begin
    for (int level = 0; level < 4; level++) begin
      if (!rst_n) begin
        shift_level[level] <= '0;
      end else if (register_write && word == ADDR_SHIFT && request_wstrb[level]) begin
        shift_level[level] <= request_wdata[8*level +: SHIFT_W];
      end
    end
  end

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      shift[SHIFT_W*level +: SHIFT_W] = shift_level[level];
    end
  end

  // ERROR, a new event wins over a clear in the same cycle
  assign error_clear = register_write && word == ADDR_ERROR && request_wstrb[0] && request_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_format <= 1'b0;
    end else if (format_error) begin
      error_format <= 1'b1;
    end else if (error_clear) begin
      error_format <= 1'b0;
    end
  end

  assign saturation_clear = register_write && word == ADDR_ERROR && request_wstrb[0] && request_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_saturation <= 1'b0;
    end else if (saturation) begin
      error_saturation <= 1'b1;
    end else if (saturation_clear) begin
      error_saturation <= 1'b0;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brick_count <= '0;
    end else if (count_brick) begin
      brick_count <= brick_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_output_count <= '0;
    end else if (count_stall_output && stall_output_count != '1) begin
      stall_output_count <= stall_output_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_input_count <= '0;
    end else if (count_stall_input && stall_input_count != '1) begin
      stall_input_count <= stall_input_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_count <= '0;
    end else if (saturation && saturated_count != '1) begin
      saturated_count <= saturated_count + 32'd1;
    end
  end

  // Read data
  always_comb begin
    case (word)
      ADDR_ID: begin
        register_rdata = ID_VALUE;
      end
      ADDR_STATUS: begin
        register_rdata = {27'h0, status_loaded, status_hold, status_stall, status_busy};
      end
      ADDR_SHIFT: begin
        register_rdata = {2'b00, shift_level[3], 2'b00, shift_level[2], 2'b00, shift_level[1], 2'b00, shift_level[0]};
      end
      ADDR_BRICKS: begin
        register_rdata = brick_count;
      end
      ADDR_STALL_OUTPUT: begin
        register_rdata = stall_output_count;
      end
      ADDR_STALL_INPUT: begin
        register_rdata = stall_input_count;
      end
      ADDR_ERROR: begin
        register_rdata = {30'h0, error_saturation, error_format};
      end
      ADDR_SATURATED: begin
        register_rdata = saturated_count;
      end
      default: begin
        register_rdata = 32'h0;
      end
    endcase
  end

endmodule
