// Simulation model of the kit macro fakeram7_128x64
//
// A write stores the word and, as the kit's model, returns the old word on rd_out. While ce_in
// is low rd_out inverts on every edge, so a consumer that relies on the output being kept fails
// in simulation.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
