// Stall and hold registers with their copies for the compute side
module gce_stall_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic backpressure,
  input  logic missing_brick,
  input  logic brick_in_transit,

  output logic stall_reg,
  output logic hold_reg,
  output logic stall_stage1,
  output logic stall_stage2,

  output logic count_stall_output,
  output logic count_stall_input
);

  // Top registers, straight to every tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_reg <= 1'b0;
      hold_reg  <= 1'b0;
    end else begin
      stall_reg <= backpressure | missing_brick;
      hold_reg  <= backpressure;
    end
  end

  // Two stages to the compute registers, as in the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_stage1 <= 1'b0;
      stall_stage2 <= 1'b0;
    end else begin
      stall_stage1 <= stall_reg;
      stall_stage2 <= stall_stage1;
    end
  end

  assign count_stall_output = backpressure;
  assign count_stall_input  = missing_brick && brick_in_transit;

endmodule
