// Four-state check that every control output of gce_top is known after reset
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gce_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int OUTPUTS = 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic s_axil_arvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_phase;
  logic axil_phase;
  logic [SCAN_CHAINS-1:0] scan_out;

  gce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .s_axis_tdata   (128'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (3'b000),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (12'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'h000),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_phase   (s_axil_phase),
    .axil_phase     (axil_phase),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  initial begin
    forever begin
      #0.445;
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
    end
  end

  // control outputs: every output but m_axis_tdata and s_axil_rdata
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                             "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready",
                             "s_axil_rresp", "s_axil_rvalid", "s_axil_phase", "axil_phase", "scan_out"};
  int unknown_edges [OUTPUTS];
  int last_unknown [OUTPUTS];
  int edge_count = 0;
  bit checking = 1'b0;
  bit read_answered = 1'b0;
  bit read_accepted = 1'b0;

  always @(posedge clk) begin
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(m_axis_tvalid);
    unknown[2] = $isunknown(m_axis_tlast);
    unknown[3] = $isunknown(s_axil_awready);
    unknown[4] = $isunknown(s_axil_wready);
    unknown[5] = $isunknown(s_axil_bresp);
    unknown[6] = $isunknown(s_axil_bvalid);
    unknown[7] = $isunknown(s_axil_arready);
    unknown[8] = $isunknown(s_axil_rresp);
    unknown[9] = $isunknown(s_axil_rvalid);
    unknown[10] = $isunknown(s_axil_phase);
    unknown[11] = $isunknown(axil_phase);
    unknown[12] = $isunknown(scan_out);
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown[index]) begin
          unknown_edges[index]++;
          last_unknown[index] = edge_count;
        end
      edge_count++;
    end
    if (axil_phase === 1'b1 && s_axil_arvalid && s_axil_arready === 1'b1)
      read_accepted = 1'b1;
    if (axil_phase === 1'b1 && s_axil_rvalid === 1'b1)
      read_answered = 1'b1;
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_edges[index] = 0;
      last_unknown[index] = -1;
    end

    // outputs before the first edge, to show the simulation starts unknown
    #0.01;
    $display("RESETX start unknown data %0d control %0d", $isunknown({m_axis_tdata, s_axil_rdata}),
             $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bresp,
                         s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid, s_axil_phase, axil_phase}));

    // both resets at the minimum length from time 0, then idle
    repeat (RESET_CYCLES) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // one register read, so the response outputs move once
    while (axil_phase !== 1'b1)
      @(posedge clk);
    #0.1;
    s_axil_arvalid = 1'b1;
    repeat (100) begin
      @(posedge clk);
      if (read_accepted)
        break;
    end
    #0.1;
    s_axil_arvalid = 1'b0;
    repeat (100) begin
      @(posedge clk);
      if (read_answered)
        break;
    end
    repeat (20) @(posedge clk);

    for (int index = 0; index < OUTPUTS; index++)
      $display("RESETX output %s unknown %0d last %0d", names[index], unknown_edges[index], last_unknown[index]);
    $display("RESETX read accepted %0d answered %0d", read_accepted, read_answered);
    $display("RESETX end edges %0d", edge_count);
    $finish;
  end

endmodule
