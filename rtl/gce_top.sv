// Bignay-GCE top: control, eight MAC tiles, the compute side and the drain side
module gce_top
  import gce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Input stream
  input  logic [127:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic [2:0]             s_axis_tuser,

  // Output stream
  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // AXI4-Lite
  input  logic                   s_axil_aresetn,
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

  // Scan
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_CHAINS = TILES * TILE_SCAN_CHAINS;

  // Control and register file
  logic                 core_rst_n;
  logic [4*SHIFT_W-1:0] shift;
  logic                 status_busy;
  logic                 stall_reg;
  logic                 hold_reg;
  logic [1:0]           half_loaded;
  logic                 count_stall_output;
  logic                 count_stall_input;
  logic                 count_brick;
  logic                 format_error;
  logic                 saturation;
  logic                 kern_req;
  logic                 kern_we;
  logic [6:0]           kern_addr;
  logic [1:0]           kern_lane;
  logic [15:0]          kern_wdata;
  logic [1:0]           kern_wstrb;
  logic                 kern_done;
  logic                 kern_err;
  logic [15:0]          kern_rdata;

  gce_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axil_aresetn     (s_axil_aresetn),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_phase       (s_axil_phase),
    .axil_phase         (axil_phase),
    .core_rst_n         (core_rst_n),
    .shift              (shift),
    .status_busy        (status_busy),
    .status_stall       (stall_reg),
    .status_hold        (hold_reg),
    .status_loaded      (half_loaded),
    .count_stall_output (count_stall_output),
    .count_stall_input  (count_stall_input),
    .count_brick        (count_brick),
    .format_error       (format_error),
    .saturation         (saturation),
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

  // Input stream and charge writer
  logic             in_beat_valid;
  logic [127:0]     in_beat_data;
  logic [2:0]       in_beat_user;
  logic             in_beat_last;
  logic             in_beat_pop;
  logic             bank_read;
  logic             charge_wr_valid;
  logic [2:0]       charge_wr_bank;
  logic [7:0]       charge_wr_addr;
  logic [63:0]      charge_wr_data;
  logic             pot_wr_en;
  logic             pot_wr_half;
  logic [7:0]       pot_wr_addr;
  logic [63:0]      pot_wr_data;
  logic [1:0]       half_take;
  logic [1:0]       half_release;
  logic [1:0]       pot_release;
  logic [1:0][1:0]  half_level;

  logic             brick_in_transit;

  gce_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .beat_valid    (in_beat_valid),
    .beat_data     (in_beat_data),
    .beat_user     (in_beat_user),
    .beat_last     (in_beat_last),
    .beat_pop      (in_beat_pop),
    .brick_in_transit (brick_in_transit)
  );

  gce_charge_writer u_charge_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (in_beat_valid),
    .beat_data       (in_beat_data),
    .beat_user       (in_beat_user),
    .beat_last       (in_beat_last),
    .beat_pop        (in_beat_pop),
    .bank_read       (bank_read),
    .charge_wr_valid (charge_wr_valid),
    .charge_wr_bank  (charge_wr_bank),
    .charge_wr_addr  (charge_wr_addr),
    .charge_wr_data  (charge_wr_data),
    .pot_wr_en       (pot_wr_en),
    .pot_wr_half     (pot_wr_half),
    .pot_wr_addr     (pot_wr_addr),
    .pot_wr_data     (pot_wr_data),
    .half_take       (half_take),
    .half_release    (half_release),
    .pot_release     (pot_release),
    .half_loaded     (half_loaded),
    .half_level      (half_level),
    .format_error    (format_error)
  );

  // Stall control
  logic backpressure;
  logic missing_brick;
  logic stall_stage1;
  logic stall_stage2;

  gce_stall_ctrl u_stall_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .backpressure       (backpressure),
    .missing_brick      (missing_brick),
    .brick_in_transit   (brick_in_transit),
    .stall_reg          (stall_reg),
    .hold_reg           (hold_reg),
    .stall_stage1       (stall_stage1),
    .stall_stage2       (stall_stage2),
    .count_stall_output (count_stall_output),
    .count_stall_input  (count_stall_input)
  );

  // Sequencer, charge banks and bank read registers
  logic                         read_half;
  logic [TILES-1:0]             read_upper;
  logic [3:0]                   read_z;
  logic [1:0]                   read_word;
  logic [1:0]                   read_op;
  logic [2:0]                   read_rotate;
  logic [TILES-1:0][63:0]       bank_rdata;
  logic [TILES-1:0][63:0]       feed_charge;
  logic [TILES-1:0][1:0]        feed_charge_op;
  logic [TILES-1:0][COEF_W-1:0] feed_coef;
  logic [TILES-1:0][2:0]        feed_tag;
  logic                         plane_ready;
  logic [2:0]                   plane_z;
  logic                         plane_half;
  logic [1:0]                   plane_level;

  gce_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .freeze         (stall_stage2),
    .freeze_next    (stall_stage1),
    .half_loaded    (half_loaded),
    .half_level     (half_level),
    .half_take      (half_take),
    .half_release   (half_release),
    .bank_read      (bank_read),
    .read_half      (read_half),
    .read_upper     (read_upper),
    .read_z         (read_z),
    .read_word      (read_word),
    .read_op        (read_op),
    .read_rotate    (read_rotate),
    .feed_coef      (feed_coef),
    .feed_tag       (feed_tag),
    .plane_ready    (plane_ready),
    .plane_z        (plane_z),
    .plane_half     (plane_half),
    .plane_level    (plane_level),
    .missing_brick  (missing_brick),
    .status_busy    (status_busy),
    .kern_req       (kern_req),
    .kern_we        (kern_we),
    .kern_addr      (kern_addr),
    .kern_lane      (kern_lane),
    .kern_wdata     (kern_wdata),
    .kern_wstrb     (kern_wstrb),
    .kern_done      (kern_done),
    .kern_err       (kern_err),
    .kern_rdata     (kern_rdata)
  );

  gce_charge_bank u_charge_bank (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read       (bank_read),
    .read_half       (read_half),
    .read_upper      (read_upper),
    .read_z          (read_z),
    .read_word       (read_word),
    .freeze          (stall_stage2),
    .charge_wr_valid (charge_wr_valid),
    .charge_wr_bank  (charge_wr_bank),
    .charge_wr_addr  (charge_wr_addr),
    .charge_wr_data  (charge_wr_data),
    .bank_rdata      (bank_rdata)
  );

  gce_bank_read u_bank_read (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .freeze         (stall_stage2),
    .read_op        (read_op),
    .read_rotate    (read_rotate),
    .bank_rdata     (bank_rdata),
    .feed_charge    (feed_charge),
    .feed_charge_op (feed_charge_op)
  );

  // MAC tiles
  logic [TILES-1:0]             tile_rst_n;
  logic [TILES-1:0][2:0]        feed_res_sel;
  logic [TILES-1:0][ACC_W-1:0]  res_data;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always_ff @(posedge clk) begin
      tile_rst_n[t] <= core_rst_n;
    end

    gce_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_rst_n[t]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out       (scan_out[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .feed_stall     (stall_reg),
      .feed_hold      (hold_reg),
      .feed_charge    (feed_charge[t]),
      .feed_charge_op (feed_charge_op[t]),
      .feed_coef      (feed_coef[t]),
      .feed_tag       (feed_tag[t]),
      .feed_res_sel   (feed_res_sel[t]),
      .res_data       (res_data[t])
    );
  end

  // Top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

  // Drain, potential unit and output stream
  logic                 result_valid;
  logic [ACC_W-1:0]     result_data;
  logic [2:0]           result_z;
  logic                 result_half;
  logic [SHIFT_W-1:0]   result_shift;
  logic                 out_beat_valid;
  logic [4*POT_W-1:0]   out_beat_data;
  logic                 out_beat_last;

  gce_drain u_drain (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stall_reg    (stall_reg),
    .hold_reg     (hold_reg),
    .plane_ready  (plane_ready),
    .plane_z      (plane_z),
    .plane_half   (plane_half),
    .plane_level  (plane_level),
    .shift        (shift),
    .feed_res_sel (feed_res_sel),
    .res_data     (res_data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_z     (result_z),
    .result_half  (result_half),
    .result_shift (result_shift)
  );

  gce_potential u_potential (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hold_reg     (hold_reg),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_z     (result_z),
    .result_half  (result_half),
    .result_shift (result_shift),
    .pot_wr_en    (pot_wr_en),
    .pot_wr_half  (pot_wr_half),
    .pot_wr_addr  (pot_wr_addr),
    .pot_wr_data  (pot_wr_data),
    .pot_release  (pot_release),
    .beat_valid   (out_beat_valid),
    .beat_data    (out_beat_data),
    .beat_last    (out_beat_last),
    .saturation   (saturation)
  );

  gce_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beat_valid    (out_beat_valid),
    .beat_data     (out_beat_data),
    .beat_last     (out_beat_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .backpressure  (backpressure),
    .count_brick   (count_brick)
  );

endmodule
