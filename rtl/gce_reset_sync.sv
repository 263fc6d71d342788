// Reset synchronizer: asynchronous assertion, release after two clk edges
module gce_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan modes take the reset straight from the port
  assign rst_n_sync = test_mode ? arst_n : stages[1];

endmodule
