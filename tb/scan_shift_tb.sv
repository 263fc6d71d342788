// Scan shift through every chain of the gce_top netlist, tiles included
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gce_pkg::*;

  logic clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  int unsigned cycles;
  int unsigned seed;
  logic reset_level = 1'b1;

  // Shift mode: test_mode and scan_en high, every other input low. The resets
  // are released, or held asserted with +reset=0, which scan_en must mask.
  gce_top dut (
    .clk(clk),
    .rst_n(reset_level),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser('0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast(),
    .s_axil_aresetn(reset_level),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_phase(),
    .axil_phase()
  );

  // Shift clock, 200 MHz
  always #2.5 clk = ~clk;

  // Line n: the scan_in bits before rising edge n and scan_out after it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +cycles=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reset=%b", reset_level)) begin
      reset_level = 1'b1;
    end
    void'($urandom(seed));
    for (int unsigned n = 1; n <= cycles; n++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      @(posedge clk);
      #1;
      $display("SCAN %0d %h %h", n, scan_in, scan_out);
    end
    $display("SCAN END cycles %0d chains %0d", cycles, SCAN_CHAINS);
    $finish;
  end

endmodule
