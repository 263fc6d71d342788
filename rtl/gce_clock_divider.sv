// Divide-by-2 AXI4-Lite clock from a gate on clk
module gce_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_axil,
  output logic phase
);

  logic divider;

  // The gate stays open while the AXI4-Lite reset holds. clk_axil then runs at
  // the clk rate, so every register of that domain sees edges while in reset,
  // including those whose asynchronous clear saw no edge at power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider <= 1'b1;
    end else begin
      divider <= !divider;
    end
  end

  gce_clock_gate u_gate (
    .clk         (clk),
    .enable      (divider),
    .test_enable (test_mode),
    .gated_clk   (clk_axil)
  );

  // The gate passes the clk edge that closes a cycle in which the divider is 1
  assign phase = divider;

endmodule
