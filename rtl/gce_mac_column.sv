// One MAC column: pipelined 16x16 signed multiply, 44-bit accumulate, result register.
//
// The coefficient register loads with the tile's operand registers, and the
// multiplier is split over two stages: two 16x8 partial products (signed high
// byte and unsigned low byte of the coefficient), then their shifted sum. The
// product enters a one-cycle accumulate loop of an adder, the first-tag mux and
// a gated hold, and the last tag copies the adder output to the result register.
// Tags {valid, first, last} move with the operands, and the pipeline gate is
// forced on by reset so that the tags clear during a stall.
module gce_mac_column
  import gce_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       stall,
  input  logic                       test_enable,
  input  logic signed [COEF_W-1:0]   coef_in,
  input  logic [2:0]                 tag_in,
  input  logic signed [CHARGE_W-1:0] charge,
  output logic signed [ACC_W-1:0]    result
);

  localparam int TAG_VALID = 2;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST  = 0;
  localparam int PARTIAL_W = CHARGE_W + 8;

  logic run;
  logic accumulate;
  logic finish;
  logic pipe_clk;
  logic acc_clk;
  logic result_clk;

  logic signed [COEF_W-1:0]    coef;
  logic [2:0]                  tag_coef;
  logic signed [PARTIAL_W-1:0] partial_high;
  logic signed [PARTIAL_W-1:0] partial_low;
  logic [2:0]                  tag_partial;
  logic signed [PROD_W-1:0]    product;
  logic [2:0]                  tag_product;
  logic signed [ACC_W-1:0]     acc;
  logic signed [ACC_W-1:0]     acc_base;
  logic signed [ACC_W-1:0]     sum;

  // Clock gates
  assign run = !stall || reset;
  assign accumulate = !stall && tag_product[TAG_VALID];
  assign finish = !stall && tag_product[TAG_LAST];

  gce_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  gce_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  gce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // Tags
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      tag_coef <= '0;
      tag_partial <= '0;
      tag_product <= '0;
    end else begin
      tag_coef <= tag_in;
      tag_partial <= tag_coef;
      tag_product <= tag_partial;
    end
  end

  // Coefficient register and split multiplier
  always_ff @(posedge pipe_clk) begin
    coef <= coef_in;
    partial_high <= charge * $signed(coef[COEF_W-1:8]);
    partial_low <= charge * $signed({1'b0, coef[7:0]});
    product <= $signed({partial_high, 8'b0}) + PROD_W'(partial_low);
  end

  // Accumulate loop
  assign acc_base = tag_product[TAG_FIRST] ? '0 : acc;
  assign sum = acc_base + ACC_W'(product);

  always_ff @(posedge acc_clk) begin
    acc <= sum;
  end

  always_ff @(posedge result_clk) begin
    result <= sum;
  end

endmodule
