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
  logic scan_enable = 1'b0;
  logic clock_enable = 1'b0;
  int unsigned late_cycle;
  bit hold_enable;

  // Scan mode: test_mode high, every other input low. The resets are released,
  // or held asserted with +reset=0, which scan_en must mask during shift.
  // scan_en rises before the first shift edge, falls for one capture edge
  // and rises again for the second load.
  gce_top dut (
    .clk(clk),
    .rst_n(reset_level),
    .test_mode(1'b1),
    .scan_en(scan_enable),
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

  // Shift clock, 200 MHz, with its rising edges at multiples of the period
  // and no pulse while clock_enable is low
  localparam realtime PERIOD = 5.0;
  localparam realtime INPUT_DELAY = 2.0;
  always begin
    #(PERIOD / 2) clk = 1'b0;
    #(PERIOD / 2) clk = clock_enable;
  end

  // Interface rule for scan_en
  // A change must leave one whole clk cycle before the next rising edge, so
  // that scan_en has 2 x PERIOD - INPUT_DELAY to every pin, as the capture
  // constraints assume. Every rising edge of this clock shifts or captures.
  // Only changes after the first edge count towards the run's total, since
  // the simulator's start and the set-up before the clock prove nothing.
  realtime scan_enable_changed;
  bit scan_enable_pending = 1'b0;
  bit clock_started = 1'b0;
  int unsigned scan_enable_changes = 0;

  always @(scan_enable) begin
    scan_enable_changed = $realtime;
    scan_enable_pending = 1'b1;
    if (clock_started) begin
      scan_enable_changes++;
    end
  end

  always @(posedge clk) begin
    if (scan_enable_pending && $realtime - scan_enable_changed < 2 * PERIOD - INPUT_DELAY) begin
      $error("scan_en changed at %0.3f ns, %0.3f ns before the clk rising edge at %0.3f ns, less than %0.1f ns",
             scan_enable_changed, $realtime - scan_enable_changed, $realtime, 2 * PERIOD - INPUT_DELAY);
    end
    scan_enable_pending = 1'b0;
    clock_started = 1'b1;
  end

  // Edges and trace
  // Every edge's stimulus starts PERIOD - 1 ns before the edge, also after a
  // skipped pulse.
  int unsigned edge_count = 0;
  logic edge_enable;

  task automatic clock_edge();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_in[chain] = 1'($urandom);
    end
    if (edge_count + 1 == late_cycle) begin
      #(PERIOD / 2 - 1.0) scan_enable = ~scan_enable;
    end
    @(posedge clk);
    edge_enable = scan_enable;
    edge_count++;
    #1;
    $display("SCAN %0d %b %h %h", edge_count, edge_enable, scan_in, scan_out);
  endtask

  // scan_en changes INPUT_DELAY after an edge and the next pulse is skipped,
  // so the following edge comes 2 x PERIOD - INPUT_DELAY after the change.
  task automatic change_enable(logic level);
    clock_enable = 1'b0;
    #(INPUT_DELAY - 1.0);
    if (!hold_enable) begin
      scan_enable = level;
    end
    #(PERIOD - INPUT_DELAY + 1.0) clock_enable = 1'b1;
  endtask

  // Line n: scan_en at rising edge n, the scan_in bits before it and
  // scan_out after it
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

    // Bad stimuli: +scan_en_late=N toggles scan_en half a cycle before edge N,
    // and +scan_en_hold keeps it high from the first edge on
    if (!$value$plusargs("scan_en_late=%d", late_cycle)) begin
      late_cycle = 0;
    end
    hold_enable = $test$plusargs("scan_en_hold");
    void'($urandom(seed));

    // scan_en rises INPUT_DELAY after time 0, and the first rising edge of
    // the clock is at 2 x PERIOD
    #(INPUT_DELAY) scan_enable = 1'b1;
    #(PERIOD - INPUT_DELAY + 1.0) clock_enable = 1'b1;

    // Load, capture, load
    repeat (cycles) clock_edge();
    change_enable(1'b0);
    clock_edge();
    change_enable(1'b1);
    repeat (cycles) clock_edge();

    $display("SCAN ENABLE changes %0d", scan_enable_changes);
    $display("SCAN END cycles %0d chains %0d", edge_count, SCAN_CHAINS);
    if (scan_enable_changes == 0) begin
      $fatal(1, "scan_en did not change while clk was running, so its interface rule went unchecked");
    end
    $finish;
  end

endmodule
