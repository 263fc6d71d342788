// Single-port 256x64 memory with a read hold register
//
// A read at edge k shows its word on rdata in cycle k+1. When the consumer does not load at the
// end of that cycle (hold = 1), we keep the word in our own register and show it until a cycle
// with hold = 0, because the macro's output is not kept while ce is low or a write follows.
//
// The macro draws its clock pin's energy at every edge, enabled or not, so its clock runs
// only in cycles with ce. The hold register stays on the free-running clock.
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic        hold,
  input  logic        test_enable,
  output logic [63:0] rdata
);

  logic        macro_clk;
  logic [63:0] macro_rdata;
  logic        held;
  logic [63:0] held_data;

  // Macro clock gate
  gce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // Hold register
  // The first held cycle still shows the macro output, so we capture it at that cycle's edge.
  always_ff @(posedge clk) begin
    held <= hold;
  end

  always_ff @(posedge clk) begin
    if (hold && !held) begin
      held_data <= macro_rdata;
    end
  end

  assign rdata = held ? held_data : macro_rdata;

endmodule
