// SATURATED and ERROR[1] of the register file counted up to the limit and past it
//
// The top cannot get there in a simulation: 2^32 - 1 saturating potentials take at least
// 8,388,608 bricks, which is 4.9e10 cycles. Here saturation pulses go straight into the register
// file at every edge, 2^32 + 2 of them. The bench has no delays, so that the C++ harness
// (saturated_count_main.cpp) can clock it at full speed, and runs a list of steps instead.
module saturated_count_tb
  import gce_pkg::SHIFT_W;
(
  input logic clk
);

  localparam logic [11:2] WORD_ERROR = 10'h006;
  localparam logic [11:2] WORD_SATURATED = 10'h007;
  localparam longint LIMIT = 64'h0000_0000_FFFF_FFFF;
  localparam int RESET_CYCLES = 8;
  localparam int STEPS = 15;

  logic rst_n;
  logic request;
  logic request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0] request_wstrb;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_rdata;
  logic saturation;
  logic [4*SHIFT_W-1:0] shift;
  logic kern_req;
  logic kern_we;
  logic [6:0] kern_addr;
  logic [1:0] kern_lane;
  logic [15:0] kern_wdata;
  logic [1:0] kern_wstrb;

  gce_regfile dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .status_busy        (1'b0),
    .status_stall       (1'b0),
    .status_hold        (1'b0),
    .status_loaded      (2'b00),
    .count_stall_output (1'b0),
    .count_stall_input  (1'b0),
    .count_brick        (1'b0),
    .format_error       (1'b0),
    .saturation         (saturation),
    .shift              (shift),
    .kern_req           (kern_req),
    .kern_we            (kern_we),
    .kern_addr          (kern_addr),
    .kern_lane          (kern_lane),
    .kern_wdata         (kern_wdata),
    .kern_wstrb         (kern_wstrb),
    .kern_done          (1'b0),
    .kern_err           (1'b0),
    .kern_rdata         (16'h0)
  );

  // Steps: reset for a number of cycles, saturation pulses at a number of edges, a register
  // read with its expected value, or a register write
  typedef enum logic [1:0] {
    RESET,
    PULSES,
    READ,
    WRITE
  } kind_t;

  kind_t kind [STEPS];
  longint amount [STEPS];
  logic [11:2] word [STEPS];
  logic [31:0] value [STEPS];
  logic [3:0] strobes [STEPS];
  string label [STEPS];

  function automatic void set_step(input int index, input kind_t step_kind, input longint step_amount,
                                   input logic [11:2] step_word, input logic [31:0] step_value,
                                   input logic [3:0] step_strobes, input string step_label);
    kind[index] = step_kind;
    amount[index] = step_amount;
    word[index] = step_word;
    value[index] = step_value;
    strobes[index] = step_strobes;
    label[index] = step_label;
  endfunction

  initial begin
    set_step(0, RESET, RESET_CYCLES, '0, '0, '0, "reset");
    set_step(1, READ, 0, WORD_SATURATED, 32'h0000_0000, '0, "SATURATED after reset");
    set_step(2, PULSES, LIMIT - 1, '0, '0, '0, "2^32 - 2 pulses");
    set_step(3, READ, 0, WORD_SATURATED, 32'hFFFF_FFFE, '0, "SATURATED after 2^32 - 2 pulses");
    set_step(4, READ, 0, WORD_ERROR, 32'h0000_0002, '0, "ERROR after 2^32 - 2 pulses");
    set_step(5, PULSES, 1, '0, '0, '0, "one pulse");
    set_step(6, READ, 0, WORD_SATURATED, 32'hFFFF_FFFF, '0, "SATURATED after 2^32 - 1 pulses");
    set_step(7, PULSES, 3, '0, '0, '0, "three pulses");
    set_step(8, READ, 0, WORD_SATURATED, 32'hFFFF_FFFF, '0, "SATURATED after 2^32 + 2 pulses");
    set_step(9, WRITE, 0, WORD_SATURATED, 32'h0000_0000, 4'hF, "write of 0 to SATURATED");
    set_step(10, WRITE, 0, WORD_ERROR, 32'h0000_0002, 4'h1, "clear of ERROR[1]");
    set_step(11, READ, 0, WORD_SATURATED, 32'hFFFF_FFFF, '0, "SATURATED after the writes");
    set_step(12, READ, 0, WORD_ERROR, 32'h0000_0000, '0, "ERROR after the clear");
    set_step(13, RESET, RESET_CYCLES, '0, '0, '0, "core reset at the limit");
    set_step(14, READ, 0, WORD_SATURATED, 32'h0000_0000, '0, "SATURATED after the core reset");
  end

  // Step sequencer; pulses are driven at the edges of the step, one per edge
  int step = 0;
  longint remaining = 0;
  bit started = 1'b0;
  int phase = 0;                 // of an access: request, answer, acknowledge low
  int errors = 0;
  longint cycle = 0;

  assign rst_n = !(started && kind[step] == RESET);
  assign saturation = started && kind[step] == PULSES;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!started) begin
      started <= 1'b1;
      remaining <= amount[0];
      request <= 1'b0;
    end else if (step >= STEPS) begin
      $display("saturated_count_tb: %0d cycles", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end else begin
      case (kind[step])
        RESET, PULSES: begin
          if (remaining <= 1) begin
            step <= step + 1;
            remaining <= (step + 1 < STEPS) ? amount[step + 1] : 0;
          end else begin
            remaining <= remaining - 1;
          end
        end
        default: begin
          // request until acknowledged, then low until the acknowledge drops
          if (phase == 0) begin
            request <= 1'b1;
            request_write <= kind[step] == WRITE;
            request_address <= word[step];
            request_wdata <= value[step];
            request_wstrb <= strobes[step];
            phase <= 1;
          end else if (phase == 1 && acknowledge === 1'b1) begin
            request <= 1'b0;
            phase <= 2;
            if (response_error !== 1'b0) begin
              $display("BENCH FAIL: %s: error response", label[step]);
              errors <= errors + 1;
            end else if (kind[step] == READ && response_rdata !== value[step]) begin
              $display("BENCH FAIL: %s: %h, expected %h", label[step], response_rdata, value[step]);
              errors <= errors + 1;
            end else begin
              $display("%s: %h at cycle %0d", label[step], response_rdata, cycle);
            end
          end else if (phase == 2 && acknowledge === 1'b0) begin
            phase <= 0;
            step <= step + 1;
            remaining <= (step + 1 < STEPS) ? amount[step + 1] : 0;
          end
        end
      endcase
    end
  end

endmodule
