// Reset synchronizer: asynchronous assertion, release after two clk edges
module gce_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;
  logic       functional;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Test bypass
  // Scan modes take the reset straight from the port. The mux is built from
  // kit cells that synthesis keeps, because a merged mux gained a consensus
  // term that left the raw reset sensitized with test_mode held at 0.
  INVx1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (stages[1]),
    .Y  (rst_n_sync)
  );

endmodule
