// AXI4-Lite control: divider, reset synchronizers, slave and register file.
// clk_axil is clk gated every other cycle, so the request, acknowledge and data
// between the slave and the register file are ordinary one-cycle paths on clk.
// Only the two reset ports and the core reset seen by the slave are synchronized.
module gce_control
  import gce_pkg::SHIFT_W;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s_axil_aresetn,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // AXI4-Lite port
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic                   s_axil_phase,
  output logic                   axil_phase,

  // Core side
  output logic                   core_rst_n,
  output logic [4*SHIFT_W-1:0]   shift,
  input  logic                   status_busy,
  input  logic                   status_stall,
  input  logic                   status_hold,
  input  logic [1:0]             status_loaded,
  input  logic                   count_stall_output,
  input  logic                   count_stall_input,
  input  logic                   count_brick,
  input  logic                   format_error,
  input  logic                   saturation,

  // Kernel window
  output logic                   kern_req,
  output logic                   kern_we,
  output logic [6:0]             kern_addr,
  output logic [1:0]             kern_lane,
  output logic [15:0]            kern_wdata,
  output logic [1:0]             kern_wstrb,
  input  logic                   kern_done,
  input  logic                   kern_err,
  input  logic [15:0]            kern_rdata
);

  logic clk_axil;
  logic divider_rst_n;
  // Clears the slave's handshake flops at once and its other flops on clk_axil
  /* verilator lint_off SYNCASYNCNET */
  logic axil_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_ready;

  logic request;
  logic request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0] request_wstrb;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_rdata;

  // scan_en has no function here. The reset bypass and the divider gate's
  // test enable both follow test_mode.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_en;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan_en = scan_en;

  // Resets
  gce_reset_sync u_core_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  gce_reset_sync u_divider_reset (
    .clk        (clk),
    .arst_n     (s_axil_aresetn),
    .test_mode  (test_mode),
    .rst_n_sync (divider_rst_n)
  );

  // The AXI4-Lite domain leaves reset after the divider, so its first edges
  // out of reset come at the divided rate.
  gce_reset_sync u_axil_reset (
    .clk        (clk_axil),
    .arst_n     (divider_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axil_rst_n)
  );

  // The core reset asserts at any time, so the slave takes it through two flops.
  // They run on clk, so the slave sees the reset by the second clk_axil edge.
  gce_sync u_core_ready (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_ready)
  );

  // Divided clock
  gce_clock_divider u_divider (
    .clk       (clk),
    .rst_n     (divider_rst_n),
    .test_mode (test_mode),
    .clk_axil  (clk_axil),
    .phase     (axil_phase)
  );

  // AXI4-Lite slave
  gce_axil_slave u_slave (
    .clk             (clk_axil),
    .rst_n           (axil_rst_n),
    .core_ready      (core_ready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_phase    (s_axil_phase),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // Register file
  gce_regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .status_busy        (status_busy),
    .status_stall       (status_stall),
    .status_hold        (status_hold),
    .status_loaded      (status_loaded),
    .count_stall_output (count_stall_output),
    .count_stall_input  (count_stall_input),
    .count_brick        (count_brick),
    .format_error       (format_error),
    .saturation         (saturation),
    .shift              (shift),
    .kern_req           (kern_req),
    .kern_we            (kern_we),
    .kern_addr          (kern_addr),
    .kern_lane          (kern_lane),
    .kern_wdata         (kern_wdata),
    .kern_wstrb         (kern_wstrb),
    .kern_done          (kern_done),
    .kern_err           (kern_err),
    .kern_rdata         (kern_rdata)
  );

endmodule
