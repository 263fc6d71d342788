// Self-checking top-level testbench of gce_top
module gce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gce_pkg::*;

  localparam int BEATS_IN = 640;
  localparam int BEATS_CHARGE = 512;
  localparam int BEATS_OUT = 128;
  localparam int MAX_BRICKS = 8;
  localparam int KERNEL_WORDS_USED = 125;
  localparam int RESET_CYCLES = 8;
  localparam int BRICK_CYCLES_LIMIT = 6088;
  localparam int MAX_ERRORS = 30;
  localparam int AXIL_RESPONSE_TIMEOUT = 200;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_BRICKS = 12'h00C;
  localparam logic [11:0] ADDR_STALL_OUTPUT = 12'h010;
  localparam logic [11:0] ADDR_STALL_INPUT = 12'h014;
  localparam logic [11:0] ADDR_ERROR = 12'h018;
  localparam logic [11:0] ADDR_KERNEL = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4743_0000 + MAC_COLUMNS;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // drive times after a clk edge: test control first, then the port drivers
  localparam realtime CTRL_DELAY = 0.05;
  localparam realtime DRIVE_DELAY = 0.1;

  // ---------------------------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [2:0] s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic s_axil_aresetn = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic s_axil_phase;
  logic axil_phase;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  gce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_phase   (s_axil_phase),
    .axil_phase     (axil_phase),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Run state, errors and watchdog
  // ---------------------------------------------------------------------------------------------
  string test_name = "";
  int seed = 1;
  real period_ns = 0.889;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  int errors = 0;
  bit armed = 1'b0;
  longint armed_edges = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("note: cycle %0d: %s", cycle, message);
  endtask

  // clock, with the cycle number of each rising edge set before the edge
  // Both resets fall just after time 0, so that asynchronous clears see an edge
  initial begin
    #0.001;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
  end

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // judge nothing before both resets have acted
  always @(posedge clk) begin
    if (!rst_n && !s_axil_aresetn)
      armed = 1'b1;
    if (armed)
      armed_edges++;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  task automatic tick(input int count = 1);
    if (count <= 0)
      return;
    repeat (count) @(posedge clk);
    #(CTRL_DELAY);
  endtask

  // wait for a clk edge that is also a clk_axil rising edge
  task automatic tick_axil();
    int guard = 0;
    forever begin
      @(posedge clk);
      if (axil_phase === 1'b1)
        break;
      guard++;
      if (guard > 64) begin
        fail("no clk_axil edge (axil_phase) within 64 clk cycles");
        break;
      end
    end
    #(CTRL_DELAY);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test case files
  // ---------------------------------------------------------------------------------------------
  logic [131:0] case_in [0:MAX_BRICKS*BEATS_IN-1];
  logic [131:0] case_out [0:MAX_BRICKS*BEATS_OUT-1];
  logic [63:0] case_kernel [0:127];
  logic [31:0] case_info [0:1];
  string case_name = "";
  int case_bricks = 0;
  logic [31:0] case_shift = '0;
  bit [3:0] case_levels = '0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_info[0] = '0;
    case_info[1] = '0;
    $readmemh({folder, "info.hex"}, case_info);
    $readmemh({folder, "kernel.hex"}, case_kernel);
    $readmemh({folder, "in.hex"}, case_in);
    $readmemh({folder, "out.hex"}, case_out);
    case_name = name;
    case_bricks = int'(case_info[0]);
    case_shift = case_info[1];
    if (case_bricks < 1 || case_bricks > MAX_BRICKS) begin
      fail($sformatf("case %s: %0d bricks, bench holds 1 to %0d", name, case_bricks, MAX_BRICKS));
      case_bricks = 0;
    end
    case_levels = '0;
    for (int brick = 0; brick < case_bricks; brick++) begin
      case_levels[case_in[brick*BEATS_IN][129:128]] = 1'b1;
      for (int beat = 0; beat < BEATS_IN; beat++) begin
        logic [131:0] line;
        line = case_in[brick*BEATS_IN + beat];
        if ($isunknown(line) || line[130] != (beat >= BEATS_CHARGE) || line[131] != (beat == BEATS_IN - 1))
          fail($sformatf("case %s: input brick %0d beat %0d has a wrong kind, tlast or width", name, brick, beat));
      end
      for (int beat = 0; beat < BEATS_OUT; beat++) begin
        logic [131:0] line;
        line = case_out[brick*BEATS_OUT + beat];
        if ($isunknown(line) || line[131:129] != 3'b000 || line[128] != (beat == BEATS_OUT - 1))
          fail($sformatf("case %s: output brick %0d beat %0d has a wrong tlast or width", name, brick, beat));
      end
    end
    note($sformatf("case %s: %0d bricks, SHIFT %h, levels %b", name, case_bricks, case_shift, case_levels));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Input stream driver
  // ---------------------------------------------------------------------------------------------
  typedef logic [131:0] beat_t;  // {tlast, tuser[2:0], tdata}

  beat_t in_queue[$];
  int in_mode = 0;               // 0 always valid, 1 random gaps, 2 one beat per in_interval cycles
  int in_interval = 1;
  longint in_accepted = 0;       // beats accepted since time 0
  longint in_pushed = 0;         // index of the next beat queued
  longint in_stop_at = -1;       // the beat with this index is not offered
  longint in_last_take = -1;     // cycle of the last accepted beat
  bit in_restart = 1'b0;
  int in_gap = 0;

  function automatic int random_input_gap();
    int draw;
    draw = $urandom_range(0, 999);
    if (draw < 3)
      return $urandom_range(100, 600);
    if (draw < 300)
      return $urandom_range(1, 4);
    return 0;
  endfunction

  always begin : input_driver
    bit taken;
    @(posedge clk);
    taken = s_axis_tvalid && (s_axis_tready === 1'b1);
    if (armed && !rst_n && s_axis_tready !== 1'b0)
      fail("s_axis_tready not low during core reset");
    if (taken) begin
      if (in_queue.size() > 0)
        void'(in_queue.pop_front());
      in_accepted++;
      in_last_take = cycle;
      if (in_mode == 2)
        in_gap = in_interval - 1;
      else if (in_mode == 1)
        in_gap = random_input_gap();
      else
        in_gap = 0;
    end
    #(DRIVE_DELAY);
    if (in_restart) begin
      in_restart = 1'b0;
      s_axis_tvalid = 1'b0;
      in_gap = 0;
      taken = 1'b1;
    end
    if (!s_axis_tvalid || taken) begin
      if (in_gap > 0) begin
        in_gap--;
        s_axis_tvalid = 1'b0;
      end else if (in_queue.size() > 0 && in_accepted != in_stop_at) begin
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} = in_queue[0];
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Output stream monitor
  // ---------------------------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] serial;
    logic [31:0] beat;
    logic last;
    logic [127:0] data;
  } expect_t;

  expect_t expect_queue[$];
  int brick_serial = 0;
  int out_mode = 0;              // 0 always ready, 1 random, 2 short holds, 3 holds over plane ends
  int out_every = 5;             // mode 2: a hold of out_low_min to out_low_max cycles every out_every beats
  int out_low_min = 18;
  int out_low_max = 40;
  int out_keep = 1;              // mode 3: a hold of out_plane_low cycles with out_keep beats of a plane left
  int out_plane_low = 800;
  bit out_hold = 1'b0;           // ready held low
  int out_gap = 0;
  longint out_beats = 0;
  longint out_matched = 0;
  longint tlast_cycles[$];
  bit out_valid_seen = 1'b0;

  task automatic check_beat(input expect_t expected, input logic last, input logic [127:0] data);
    string lanes;
    int z;
    int y;
    int h;
    if (last === expected.last && data === expected.data) begin
      out_matched++;
      return;
    end
    z = int'(expected.beat) / 16;
    y = (int'(expected.beat) / 2) % 8;
    h = int'(expected.beat) % 2;
    lanes = "";
    for (int lane = 0; lane < 4; lane++)
      if (data[32*lane +: 32] !== expected.data[32*lane +: 32])
        lanes = {lanes, $sformatf(" x%0d exp %h seen %h", 4*h + lane, expected.data[32*lane +: 32],
                                  data[32*lane +: 32])};
    fail($sformatf("output brick %0d beat %0d (z %0d y %0d): tlast exp %0b seen %0b;%s", expected.serial,
                   expected.beat, z, y, expected.last, last, lanes));
  endtask

  always begin : output_monitor
    logic valid;
    logic last;
    logic [127:0] data;
    logic pending;
    logic [128:0] pending_beat;
    logic reset_prev;
    @(posedge clk);
    valid = m_axis_tvalid;
    last = m_axis_tlast;
    data = m_axis_tdata;
    if (armed) begin
      if (!rst_n && valid !== 1'b0)
        fail("m_axis_tvalid not low during core reset");
      if (pending && rst_n && reset_prev) begin
        if (valid !== 1'b1)
          fail("m_axis_tvalid dropped before the beat was taken");
        else if ({last, data} !== pending_beat)
          fail("m_axis_tdata or m_axis_tlast changed while the beat waited for ready");
      end
      if (valid === 1'b1)
        out_valid_seen = 1'b1;
      if (valid === 1'b1 && m_axis_tready) begin
        out_beats++;
        if (out_mode == 2 && out_beats % out_every == 0)
          out_gap = $urandom_range(out_low_min, out_low_max);
        if (out_mode == 3 && out_beats % 16 == 16 - out_keep) begin
          out_gap = out_plane_low;
          out_keep = out_keep % 10 + 1;
        end
        if (last)
          tlast_cycles.push_back(cycle);
        if (expect_queue.size() == 0)
          fail($sformatf("output beat with no brick expected: tlast %0b data %h", last, data));
        else
          check_beat(expect_queue.pop_front(), last, data);
      end
      pending = (valid === 1'b1) && !m_axis_tready;
      pending_beat = {last, data};
    end else begin
      pending = 1'b0;
    end
    reset_prev = rst_n;
    #(DRIVE_DELAY);
    if (out_hold) begin
      m_axis_tready = 1'b0;
    end else if (out_mode == 2 || out_mode == 3) begin
      if (out_gap > 0) begin
        out_gap--;
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = 1'b1;
      end
    end else if (out_mode == 1) begin
      if (out_gap > 0) begin
        out_gap--;
        m_axis_tready = 1'b0;
      end else begin
        int draw;
        draw = $urandom_range(0, 999);
        if (draw < 4)
          out_gap = $urandom_range(50, 500);
        m_axis_tready = (draw >= 300);
      end
    end else begin
      m_axis_tready = 1'b1;
    end
  end

  // queue one brick of the loaded case, with its expected output
  task automatic queue_brick(input int brick, input bit malformed = 1'b0);
    for (int beat = 0; beat < BEATS_IN; beat++) begin
      beat_t line;
      line = case_in[brick*BEATS_IN + beat];
      if (malformed && (beat == 100 || beat == 600))
        line[130] = ~line[130];
      if (malformed && beat == 300)
        line[131] = 1'b1;
      in_queue.push_back(line);
      in_pushed++;
    end
    for (int beat = 0; beat < BEATS_OUT; beat++) begin
      logic [131:0] line;
      line = case_out[brick*BEATS_OUT + beat];
      expect_queue.push_back('{serial: brick_serial, beat: beat, last: line[128], data: line[127:0]});
    end
    brick_serial++;
  endtask

  // on a core reset, beats in flight and bricks not finished are lost
  task automatic drop_expected();
    expect_queue.delete();
  endtask

  // after a core reset, replace the beat on offer with a new brick
  task automatic restart_input(input int brick);
    in_queue.delete();
    in_pushed = in_accepted;
    in_stop_at = -1;
    queue_brick(brick);
    in_restart = 1'b1;
  endtask

  task automatic wait_output(input longint beats, input longint timeout);
    longint start;
    start = cycle;
    while (out_beats < beats) begin
      if (cycle - start > timeout) begin
        fail($sformatf("only %0d of %0d output beats after %0d cycles", out_beats, beats, timeout));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_drained(input longint timeout);
    longint start;
    start = cycle;
    while (expect_queue.size() > 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("%0d output beats still missing after %0d cycles", expect_queue.size(), timeout));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_input(input longint beats, input longint timeout);
    longint start;
    start = cycle;
    while (in_accepted < beats) begin
      if (cycle - start > timeout) begin
        fail($sformatf("only %0d of %0d input beats accepted after %0d cycles", in_accepted, beats, timeout));
        return;
      end
      tick();
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master, on clk_axil edges found from axil_phase
  // ---------------------------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } axil_write_t;

  typedef struct packed {
    logic aborted;
    logic [1:0] resp;
    logic [31:0] data;
    longint start_cycle;
    longint done_cycle;
  } axil_result_t;

  axil_write_t axil_write_queue[$];
  logic [11:0] axil_read_queue[$];
  axil_result_t axil_write_results[$];
  axil_result_t axil_read_results[$];
  bit axil_fresh = 1'b1;         // no clk_axil edge seen since the AXI4-Lite reset
  bit axil_random_ready = 1'b0;  // random bready and rready
  bit write_busy = 1'b0;
  bit write_aw_done = 1'b0;
  bit write_w_done = 1'b0;
  bit write_b_done = 1'b0;
  axil_result_t write_current;
  bit read_busy = 1'b0;
  bit read_ar_done = 1'b0;
  bit read_r_done = 1'b0;
  axil_result_t read_current;

  always begin : axil_master
    bit axil_edge;
    @(posedge clk);
    axil_edge = (axil_phase === 1'b1);
    if (axil_edge && s_axil_aresetn) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        write_aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        write_w_done = 1'b1;
      if (write_busy && s_axil_bready && s_axil_bvalid === 1'b1 && write_aw_done && write_w_done) begin
        write_b_done = 1'b1;
        write_current.resp = s_axil_bresp;
        write_current.done_cycle = cycle;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        read_ar_done = 1'b1;
      if (read_busy && s_axil_rready && s_axil_rvalid === 1'b1 && read_ar_done) begin
        read_r_done = 1'b1;
        read_current.resp = s_axil_rresp;
        read_current.data = s_axil_rdata;
        read_current.done_cycle = cycle;
      end
    end
    #(DRIVE_DELAY);
    if (!s_axil_aresetn) begin
      if (write_busy) begin
        write_current.aborted = 1'b1;
        axil_write_results.push_back(write_current);
        write_busy = 1'b0;
      end
      if (read_busy) begin
        read_current.aborted = 1'b1;
        axil_read_results.push_back(read_current);
        read_busy = 1'b0;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      axil_fresh = 1'b1;
    end else begin
      if (axil_edge)
        axil_fresh = 1'b0;
      if (axil_edge || axil_fresh) begin
        // write channel
        if (write_busy) begin
          if (write_aw_done)
            s_axil_awvalid = 1'b0;
          if (write_w_done)
            s_axil_wvalid = 1'b0;
          if (write_b_done) begin
            axil_write_results.push_back(write_current);
            write_busy = 1'b0;
          end
        end
        if (!write_busy && axil_write_queue.size() > 0) begin
          axil_write_t request;
          request = axil_write_queue.pop_front();
          s_axil_awaddr = request.addr;
          s_axil_wdata = request.data;
          s_axil_wstrb = request.strb;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          write_busy = 1'b1;
          write_aw_done = 1'b0;
          write_w_done = 1'b0;
          write_b_done = 1'b0;
          write_current = '{aborted: 1'b0, resp: 2'b11, data: '0, start_cycle: cycle, done_cycle: -1};
        end
        s_axil_bready = axil_random_ready ? 1'($urandom_range(0, 1)) : 1'b1;

        // read channel
        if (read_busy) begin
          if (read_ar_done)
            s_axil_arvalid = 1'b0;
          if (read_r_done) begin
            axil_read_results.push_back(read_current);
            read_busy = 1'b0;
          end
        end
        if (!read_busy && axil_read_queue.size() > 0) begin
          s_axil_araddr = axil_read_queue.pop_front();
          s_axil_arvalid = 1'b1;
          read_busy = 1'b1;
          read_ar_done = 1'b0;
          read_r_done = 1'b0;
          read_current = '{aborted: 1'b0, resp: 2'b11, data: '0, start_cycle: cycle, done_cycle: -1};
        end
        s_axil_rready = axil_random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
      end
    end
  end

  task automatic axil_write_start(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    axil_write_queue.push_back('{addr: addr, data: data, strb: strb});
  endtask

  task automatic axil_read_start(input logic [11:0] addr);
    axil_read_queue.push_back(addr);
  endtask

  task automatic axil_write_finish(output axil_result_t result);
    longint start;
    start = cycle;
    while (axil_write_results.size() == 0) begin
      if (cycle - start > 4 * AXIL_RESPONSE_TIMEOUT) begin
        fail("AXI4-Lite write did not finish");
        result = '{aborted: 1'b1, resp: 2'b11, data: '0, start_cycle: -1, done_cycle: -1};
        return;
      end
      tick();
    end
    result = axil_write_results.pop_front();
  endtask

  task automatic axil_read_finish(output axil_result_t result);
    longint start;
    start = cycle;
    while (axil_read_results.size() == 0) begin
      if (cycle - start > 4 * AXIL_RESPONSE_TIMEOUT) begin
        fail("AXI4-Lite read did not finish");
        result = '{aborted: 1'b1, resp: 2'b11, data: '0, start_cycle: -1, done_cycle: -1};
        return;
      end
      tick();
    end
    result = axil_read_results.pop_front();
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output axil_result_t result);
    axil_write_start(addr, data, strb);
    axil_write_finish(result);
  endtask

  task automatic axil_read(input logic [11:0] addr, output axil_result_t result);
    axil_read_start(addr);
    axil_read_finish(result);
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                              input logic [1:0] resp = RESP_OKAY);
    axil_result_t result;
    axil_write(addr, data, strb, result);
    if (result.aborted || result.resp !== resp)
      fail($sformatf("write %h of %h strobes %b: response %b, expected %b%s", addr, data, strb, result.resp, resp,
                     result.aborted ? " (aborted)" : ""));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] mask = '1,
                             input logic [1:0] resp = RESP_OKAY);
    axil_result_t result;
    axil_read(addr, result);
    if (result.aborted || result.resp !== resp || (result.data & mask) !== (data & mask))
      fail($sformatf("read %h: data %h response %b, expected %h (mask %h) response %b%s", addr, result.data,
                     result.resp, data, mask, resp, result.aborted ? " (aborted)" : ""));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    axil_result_t result;
    axil_read(addr, result);
    if (result.aborted || result.resp !== RESP_OKAY)
      fail($sformatf("read %h: response %b%s", addr, result.resp, result.aborted ? " (aborted)" : ""));
    data = result.data;
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite and clock phase monitor
  // ---------------------------------------------------------------------------------------------
  longint axil_write_accepts = 0;
  longint axil_read_accepts = 0;
  longint axil_release_cycle = 0;
  int core_reset_axil_edges = 0;
  bit divider_running = 1'b0;
  bit phase_running = 1'b0;
  bit phase_reset_reported = 1'b0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  bit write_needs_error = 1'b0;
  bit read_needs_error = 1'b0;
  bit monitor_aw_seen = 1'b0;
  bit monitor_w_seen = 1'b0;
  longint write_open_cycle = 0;
  longint read_open_cycle = 0;
  bit axil_checks = 1'b1;        // off while test_mode runs clk_axil at the clk rate

  always begin : axil_monitor
    logic ap;
    logic sp;
    logic axil_reset_n;
    logic core_reset_n;
    logic awready;
    logic wready;
    logic arready;
    logic bvalid;
    logic rvalid;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    logic ap_prev;
    logic sp_prev;
    logic axil_reset_prev;
    logic core_reset_prev;
    logic awready_prev;
    logic wready_prev;
    logic arready_prev;
    logic bvalid_prev;
    logic rvalid_prev;
    logic bready_prev;
    logic rready_prev;
    logic [1:0] bresp_prev;
    logic [1:0] rresp_prev;
    logic [31:0] rdata_prev;
    @(posedge clk);
    ap = axil_phase;
    sp = s_axil_phase;
    axil_reset_n = s_axil_aresetn;
    core_reset_n = rst_n;
    awready = s_axil_awready;
    wready = s_axil_wready;
    arready = s_axil_arready;
    bvalid = s_axil_bvalid;
    rvalid = s_axil_rvalid;
    bresp = s_axil_bresp;
    rresp = s_axil_rresp;
    rdata = s_axil_rdata;

    if (armed && armed_edges >= 2 && axil_checks) begin
      if ($isunknown({ap, sp, awready, wready, arready, bvalid, rvalid}))
        fail("unknown value on an AXI4-Lite control output or a phase output");

      // phase outputs
      if (!axil_reset_n) begin
        if (sp !== 1'b0 && !phase_reset_reported) begin
          fail("s_axil_phase not low during the AXI4-Lite reset");
          phase_reset_reported = 1'b1;
        end
        if (!axil_reset_prev && ap !== 1'b1)
          fail("axil_phase low while the divider is held in reset (its gate stays open)");
        if ({awready, wready, arready, bvalid, rvalid} !== 5'b0)
          fail("AXI4-Lite ready or valid high during the AXI4-Lite reset");
        divider_running = 1'b0;
        phase_running = 1'b0;
      end else begin
        if (!axil_reset_prev)
          axil_release_cycle = cycle;
        phase_reset_reported = 1'b0;
        if (divider_running) begin
          if (ap === ap_prev)
            fail($sformatf("axil_phase %0b in two clk cycles in a row", ap));
        end else if (ap === 1'b0 && ap_prev === 1'b1) begin
          divider_running = 1'b1;
        end else if (cycle - axil_release_cycle > 8) begin
          fail("axil_phase did not start within 8 clk cycles of the AXI4-Lite reset release");
          divider_running = 1'b1;
        end
        if (axil_reset_prev) begin
          if (sp !== sp_prev && ap_prev !== 1'b1)
            fail("s_axil_phase changed in a clk cycle that did not end on a clk_axil edge");
          if (phase_running && ap_prev === 1'b1 && sp === sp_prev)
            fail("s_axil_phase did not toggle at a clk_axil edge (axil_phase high in the cycle before)");
          if (sp === 1'b1 && sp_prev === 1'b0)
            phase_running = 1'b1;
        end
        if (!phase_running && cycle - axil_release_cycle > 20) begin
          fail("s_axil_phase did not start toggling within 20 clk cycles of the AXI4-Lite reset release");
          phase_running = 1'b1;
        end

        // outputs move only at clk_axil edges; a core reset may drop the readies at once
        if (axil_reset_prev && ap_prev !== 1'b1) begin
          if (awready !== awready_prev && !(awready === 1'b0 && (!core_reset_n || !core_reset_prev)))
            fail("s_axil_awready changed between clk_axil edges");
          if (wready !== wready_prev && !(wready === 1'b0 && (!core_reset_n || !core_reset_prev)))
            fail("s_axil_wready changed between clk_axil edges");
          if (arready !== arready_prev && !(arready === 1'b0 && (!core_reset_n || !core_reset_prev)))
            fail("s_axil_arready changed between clk_axil edges");
          if (bvalid !== bvalid_prev || (bvalid && bresp !== bresp_prev))
            fail("s_axil_bvalid or s_axil_bresp changed between clk_axil edges");
          if (rvalid !== rvalid_prev || (rvalid && {rresp, rdata} !== {rresp_prev, rdata_prev}))
            fail("s_axil_rvalid, s_axil_rresp or s_axil_rdata changed between clk_axil edges");
        end
        if (axil_reset_prev && ap_prev === 1'b1) begin
          if (bvalid_prev && !bready_prev && !(bvalid && bresp === bresp_prev))
            fail("write response withdrawn or changed before s_axil_bready");
          if (rvalid_prev && !rready_prev && !(rvalid && {rresp, rdata} === {rresp_prev, rdata_prev}))
            fail("read response withdrawn or changed before s_axil_rready");
        end

        // transfers at a clk_axil edge; the core reset reaches the slave through a two-flop
        // synchronizer, so a request may still be taken at the first two clk_axil edges of a core
        // reset, and must then be answered SLVERR
        if (ap === 1'b1) begin
          if (!core_reset_n)
            core_reset_axil_edges++;
          if (bvalid && !write_open)
            fail("s_axil_bvalid with no write outstanding");
          if (rvalid && !read_open)
            fail("s_axil_rvalid with no read outstanding");
          if (bvalid && s_axil_bready && write_open) begin
            if (write_needs_error && bresp !== RESP_SLVERR)
              fail("write accepted during core reset answered without SLVERR");
            else if (bresp !== RESP_OKAY && bresp !== RESP_SLVERR)
              fail($sformatf("write response %b", bresp));
            write_open = 1'b0;
          end
          if (rvalid && s_axil_rready && read_open) begin
            if (read_needs_error && rresp !== RESP_SLVERR)
              fail("read accepted during core reset answered without SLVERR");
            else if (rresp !== RESP_OKAY && rresp !== RESP_SLVERR)
              fail($sformatf("read response %b", rresp));
            else if (rresp === RESP_SLVERR && rdata !== 32'h0)
              fail($sformatf("read answered SLVERR with data %h", rdata));
            read_open = 1'b0;
          end
          if (s_axil_awvalid && awready)
            monitor_aw_seen = 1'b1;
          if (s_axil_wvalid && wready)
            monitor_w_seen = 1'b1;
          if (monitor_aw_seen && monitor_w_seen) begin
            monitor_aw_seen = 1'b0;
            monitor_w_seen = 1'b0;
            if (write_open)
              fail("second write accepted before the first was answered");
            write_open = 1'b1;
            write_open_cycle = cycle;
            axil_write_accepts++;
            write_needs_error = !core_reset_n;
            if (!core_reset_n && core_reset_axil_edges > 2)
              fail("write accepted during core reset after its second clk_axil edge");
          end
          if (s_axil_arvalid && arready) begin
            if (read_open)
              fail("second read accepted before the first was answered");
            read_open = 1'b1;
            read_open_cycle = cycle;
            axil_read_accepts++;
            read_needs_error = !core_reset_n;
            if (!core_reset_n && core_reset_axil_edges > 2)
              fail("read accepted during core reset after its second clk_axil edge");
          end
          if (write_open && read_open)
            fail("write and read accepted at the same time");
        end
        if (core_reset_n)
          core_reset_axil_edges = 0;
        if (write_open && cycle - write_open_cycle > AXIL_RESPONSE_TIMEOUT) begin
          fail("no write response");
          write_open = 1'b0;
        end
        if (read_open && cycle - read_open_cycle > AXIL_RESPONSE_TIMEOUT) begin
          fail("no read response");
          read_open = 1'b0;
        end
      end
    end
    if (!axil_reset_n) begin
      write_open = 1'b0;
      read_open = 1'b0;
      monitor_aw_seen = 1'b0;
      monitor_w_seen = 1'b0;
    end

    ap_prev = ap;
    sp_prev = sp;
    axil_reset_prev = axil_reset_n;
    core_reset_prev = core_reset_n;
    awready_prev = awready;
    wready_prev = wready;
    arready_prev = arready;
    bvalid_prev = bvalid;
    rvalid_prev = rvalid;
    bready_prev = s_axil_bready;
    rready_prev = s_axil_rready;
    bresp_prev = bresp;
    rresp_prev = rresp;
    rdata_prev = rdata;
  end

  // ---------------------------------------------------------------------------------------------
  // Resets and kernel
  // ---------------------------------------------------------------------------------------------
  logic [15:0] kernel_shadow [0:127][0:3];
  bit kernel_known [0:127][0:3];

  function automatic logic [11:0] kernel_addr(input int word, input int lane);
    return ADDR_KERNEL + 12'(16 * word + 4 * lane);
  endfunction

  // both resets from time 0, released together after the minimum length
  task automatic start_reset();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    tick(4);
  endtask

  task automatic write_kernel_lane(input int word, input int lane, input logic [15:0] value);
    write_expect(kernel_addr(word, lane), {16'h0, value}, 4'b0011);
    kernel_shadow[word][lane] = value;
    kernel_known[word][lane] = 1'b1;
  endtask

  // write the lanes of the levels that the case uses, skipping words already holding the value
  task automatic load_kernel();
    int writes;
    longint start;
    writes = 0;
    start = cycle;
    for (int word = 0; word < KERNEL_WORDS_USED; word++)
      for (int lane = 0; lane < 4; lane++)
        if (case_levels[lane] && (!kernel_known[word][lane] || kernel_shadow[word][lane] !== case_kernel[word][16*lane +: 16])) begin
          write_kernel_lane(word, lane, case_kernel[word][16*lane +: 16]);
          writes++;
        end
    note($sformatf("kernel of %s: %0d writes in %0d cycles", case_name, writes, cycle - start));
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    load_kernel();
    write_expect(ADDR_SHIFT, case_shift);
    read_expect(ADDR_SHIFT, case_shift);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------------------------
  task automatic run_workload();
    longint longest;
    logic [31:0] value;
    watchdog_cycles = 60000;
    start_reset();
    setup_case("workload");
    in_mode = 0;
    out_mode = 0;
    for (int brick = 0; brick < case_bricks; brick++)
      queue_brick(brick);
    wait_output(BEATS_OUT * case_bricks, 8000 * case_bricks);
    longest = 0;
    for (int index = 1; index < tlast_cycles.size(); index++) begin
      note($sformatf("brick %0d to %0d: %0d cycles", index - 1, index, tlast_cycles[index] - tlast_cycles[index - 1]));
      if (tlast_cycles[index] - tlast_cycles[index - 1] > longest)
        longest = tlast_cycles[index] - tlast_cycles[index - 1];
    end
    if (tlast_cycles.size() < 3)
      fail("fewer than three bricks finished, no steady-state figure");
    $display("FIGURE brick_cycles %0d", longest);
    if (longest > BRICK_CYCLES_LIMIT)
      fail($sformatf("%0d cycles per brick, over the limit of %0d", longest, BRICK_CYCLES_LIMIT));
    read_expect(ADDR_BRICKS, case_bricks);
    read_expect(ADDR_ERROR, 0);
    read_value(ADDR_STALL_OUTPUT, value);
    note($sformatf("STALL_OUTPUT %0d", value));
    read_value(ADDR_STALL_INPUT, value);
    note($sformatf("STALL_INPUT %0d", value));
  endtask

  task automatic run_stalls();
    int hold_at;
    logic [31:0] count_start;
    logic [31:0] count_end;
    logic [31:0] status;
    watchdog_cycles = 80000;
    start_reset();
    setup_case("workload");
    in_mode = 1;
    out_mode = 1;

    // brick 1 prefill arrives late, after brick 0 has left the accumulators
    queue_brick(0);
    queue_brick(1);
    in_stop_at = BEATS_IN + BEATS_CHARGE;
    wait_output(113, 20000);
    read_value(ADDR_STALL_INPUT, count_start);
    tick(800);
    read_value(ADDR_STATUS, status);
    if (status[1] !== 1'b1 || status[4] !== 1'b0)
      fail($sformatf("STATUS %h while brick 1 waits for its prefill: stall 1 and half 1 not loaded expected", status));
    read_value(ADDR_STALL_INPUT, count_end);
    if (count_end - count_start < 700)
      fail($sformatf("STALL_INPUT rose by %0d over about 800 cycles of waiting for a prefill", count_end - count_start));
    in_stop_at = -1;

    // output held off during a drain while the next two bricks arrive: odd seeds in the last
    // plane's drain, even seeds in the one before
    hold_at = BEATS_OUT + ((seed % 2 == 1) ? 113 : 101);
    wait_output(hold_at, 20000);
    note($sformatf("output held for 2000 cycles after brick 1 beat %0d", hold_at - BEATS_OUT - 1));
    queue_brick(2);
    queue_brick(3);
    out_hold = 1'b1;
    tick(2000);
    out_hold = 1'b0;
    wait_output(BEATS_OUT * 4, 40000);

    read_expect(ADDR_BRICKS, 4);
    read_expect(ADDR_ERROR, 0);
    read_value(ADDR_STALL_OUTPUT, count_start);
    read_value(ADDR_STALL_INPUT, count_end);
    note($sformatf("STALL_OUTPUT %0d, STALL_INPUT %0d", count_start, count_end));
    if (count_start == 0 || count_end == 0)
      fail("a stall source was never asserted");
  endtask

  task automatic run_slow_input();
    logic [31:0] count_start;
    logic [31:0] count_end;
    watchdog_cycles = 50000;
    start_reset();
    setup_case("small");
    in_mode = 2;
    in_interval = 10;
    out_mode = 0;
    read_value(ADDR_STALL_INPUT, count_start);
    for (int brick = 0; brick < case_bricks; brick++)
      queue_brick(brick);
    wait_output(BEATS_OUT * case_bricks, 12000 * case_bricks);
    read_value(ADDR_STALL_INPUT, count_end);
    note($sformatf("STALL_INPUT rose by %0d", count_end - count_start));
    if (count_end - count_start < 200)
      fail("STALL_INPUT hardly rose while the engine waited for slow input");
    read_expect(ADDR_BRICKS, case_bricks);
    tick(1000);
  endtask

  string test_cases_levels[2] = '{"levels_a", "levels_b"};

  task automatic run_levels();
    int total;
    watchdog_cycles = 90000;
    start_reset();
    total = 0;
    foreach (test_cases_levels[index]) begin
      setup_case(test_cases_levels[index]);
      in_mode = 0;
      out_mode = (index == 1) ? 1 : 0;
      for (int brick = 0; brick < case_bricks; brick++)
        queue_brick(brick);
      total += case_bricks;
      wait_output(BEATS_OUT * total, 9000 * case_bricks);
    end
    read_expect(ADDR_BRICKS, total);
  endtask

  // output held off again and again, so that the drain freezes while each tile is read out:
  // first over plane ends with 1 to 10 beats of a plane still waiting, then in short holds
  task automatic run_backpressure();
    logic [31:0] value;
    watchdog_cycles = 80000;
    start_reset();
    setup_case("small");
    in_mode = 0;
    out_mode = 3;
    out_keep = 1;
    queue_brick(0);
    queue_brick(1);
    wait_output(BEATS_OUT * 2, 40000);
    out_mode = 2;
    out_every = 5;
    queue_brick(0);
    wait_output(BEATS_OUT * 3, 20000);
    read_expect(ADDR_BRICKS, 3);
    read_expect(ADDR_ERROR, 0);
    read_value(ADDR_STALL_OUTPUT, value);
    note($sformatf("STALL_OUTPUT %0d", value));
    if (value < 100)
      fail($sformatf("STALL_OUTPUT %0d after repeated output holds", value));
  endtask

  // time of one write transfer, from the request on the port to its response
  task automatic measure_write(input logic [11:0] addr, input logic [31:0] data, output int length);
    axil_result_t result;
    tick_axil();
    axil_write(addr, data, 4'hF, result);
    if (result.resp !== RESP_OKAY)
      fail($sformatf("write %h: response %b", addr, result.resp));
    length = int'(result.done_cycle - result.start_cycle);
    note($sformatf("write transfer takes %0d clk cycles", length));
  endtask

  // check a kernel lane after an interrupted write (allowed: bit 0 old value, bit 1 new value),
  // then write another value and read it twice
  task automatic check_no_replay(input int word, input int lane, input logic [15:0] old_value,
                                 input logic [15:0] new_value, input int allowed, input string context_text,
                                 input longint release_cycle = -1);
    axil_result_t result;
    logic [15:0] other;
    axil_read_finish(result);
    if (release_cycle >= 0 && result.start_cycle != release_cycle)
      fail($sformatf("bench: read after the reset offered after edge %0d, release after edge %0d",
                     result.start_cycle, release_cycle));
    if (result.aborted || result.resp !== RESP_OKAY)
      fail($sformatf("first read after the reset: response %b%s", result.resp, result.aborted ? " (aborted)" : ""));
    else if (!((allowed[0] && result.data === {16'h0, old_value}) || (allowed[1] && result.data === {16'h0, new_value})))
      fail($sformatf("kernel word %0d lane %0d reads %h after an interrupted write of %h over %h (%s)", word, lane,
                     result.data, new_value, old_value, context_text));
    other = ~new_value ^ 16'h00FF;
    if (other == old_value)
      other = other ^ 16'h0101;
    write_kernel_lane(word, lane, other);
    read_expect(kernel_addr(word, lane), {16'h0, other});
    tick(24);
    read_expect(kernel_addr(word, lane), {16'h0, other});
  endtask

  task automatic axil_reset_pulse();
    s_axil_aresetn = 1'b0;
    tick(RESET_CYCLES);
    s_axil_aresetn = 1'b1;
  endtask

  // a request queued at a clk_axil edge, with a core reset of the minimum length that starts
  // `offset` clk cycles after it (before it when negative)
  task automatic request_with_core_reset(input int offset, input bit write, input logic [11:0] addr,
                                         input logic [31:0] data, input logic [3:0] strb,
                                         output longint reset_cycle);
    tick_axil();
    if (offset < 0) begin
      reset_cycle = cycle;
      rst_n = 1'b0;
      drop_expected();
      tick(-offset);
    end
    if (write)
      axil_write_start(addr, data, strb);
    else
      axil_read_start(addr);
    if (offset >= 0) begin
      tick(offset);
      reset_cycle = cycle;
      rst_n = 1'b0;
      drop_expected();
      tick(RESET_CYCLES);
    end else begin
      tick(RESET_CYCLES + offset);
    end
    rst_n = 1'b1;
  endtask

  // clk edges from the release of rst_n until s_axis_tready rises
  task automatic core_release_latency(output int latency);
    rst_n = 1'b0;
    drop_expected();
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    latency = 0;
    while (s_axis_tready !== 1'b1 && latency < 20) begin
      tick();
      latency++;
    end
  endtask

  // clk edges from the release of s_axil_aresetn until axil_phase first falls and s_axil_phase first rises
  task automatic axil_release_latency(output int divider_latency, output int phase_latency);
    s_axil_aresetn = 1'b0;
    tick(RESET_CYCLES);
    s_axil_aresetn = 1'b1;
    divider_latency = 30;
    phase_latency = 30;
    for (int count = 1; count < 30; count++) begin
      tick();
      if (divider_latency == 30 && axil_phase === 1'b0)
        divider_latency = count;
      if (phase_latency == 30 && s_axil_phase === 1'b1)
        phase_latency = count;
    end
  endtask

  // test_mode bypasses every reset synchronizer, so each domain leaves reset earlier
  task automatic check_test_mode_bypass();
    int functional;
    int bypassed;
    int divider_functional;
    int divider_bypassed;
    int phase_functional;
    int phase_bypassed;
    core_release_latency(functional);
    tick(10);
    axil_release_latency(divider_functional, phase_functional);
    axil_checks = 1'b0;
    test_mode = 1'b1;
    tick(4);
    core_release_latency(bypassed);
    tick(4);
    axil_release_latency(divider_bypassed, phase_bypassed);
    note($sformatf("edges to s_axis_tready %0d (test mode %0d), axil_phase %0d (%0d), s_axil_phase %0d (%0d)",
                   functional, bypassed, divider_functional, divider_bypassed, phase_functional, phase_bypassed));
    if (functional >= 20 || bypassed >= functional)
      fail("test_mode does not bypass the core reset synchronizer");
    if (divider_functional >= 30 || divider_bypassed >= divider_functional)
      fail("test_mode does not bypass the divider reset synchronizer");
    if (phase_functional >= 30 || phase_bypassed >= phase_functional)
      fail("test_mode does not bypass the AXI4-Lite reset synchronizer");
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    tick(2);
    test_mode = 1'b0;
    axil_checks = 1'b1;
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SHIFT, 32'h0);
  endtask

  task automatic run_core_reset();
    int length;
    axil_result_t result;
    longint accepts;
    longint release_cycle;
    longint reset_cycle;
    string context_text;
    watchdog_cycles = 60000;
    start_reset();
    setup_case("small");
    for (int word = 125; word < 128; word++)
      for (int lane = 0; lane < 4; lane++)
        write_kernel_lane(word, lane, 16'(word * 4 + lane));

    // core reset in each clk cycle of a kernel write
    measure_write(kernel_addr(127, 3), 32'h0000_1234, length);
    kernel_shadow[127][3] = 16'h1234;
    for (int offset = -4; offset <= length + 1; offset++) begin
      int word;
      int lane;
      logic [15:0] old_value;
      logic [15:0] new_value;
      word = 125 + ((offset + 4) / 4) % 3;
      lane = (offset + 4) % 4;
      old_value = kernel_shadow[word][lane];
      new_value = old_value ^ 16'hA5C3 ^ 16'(offset);
      request_with_core_reset(offset, 1'b1, kernel_addr(word, lane), {16'h0, new_value}, 4'b0011, reset_cycle);
      axil_read_start(kernel_addr(word, lane));
      axil_write_finish(result);
      context_text = $sformatf("write offered after edge %0d, core reset from edge %0d, response %b at edge %0d",
                               result.start_cycle, reset_cycle, result.resp, result.done_cycle);
      // OKAY means performed; SLVERR only means not confirmed
      if (result.aborted)
        fail("write aborted by a core reset");
      else if (result.resp === RESP_OKAY)
        check_no_replay(word, lane, old_value, new_value, 2, context_text);
      else
        check_no_replay(word, lane, old_value, new_value, 3, context_text);
      read_expect(ADDR_SHIFT, 32'h0);
    end

    // core reset in each clk cycle of a read that follows a write, so the slave still holds the
    // write's context when the read is refused
    for (int offset = -4; offset <= length + 3; offset++) begin
      logic [31:0] value;
      value = 32'h0102_0304 + 32'(offset + 4);
      write_expect(ADDR_SHIFT, value);
      request_with_core_reset(offset, 1'b0, ADDR_SHIFT, 32'h0, 4'h0, reset_cycle);
      axil_read_finish(result);
      if (result.aborted)
        fail("read aborted by a core reset");
      else if (result.resp === RESP_OKAY && result.data !== value && result.data !== 32'h0)
        fail($sformatf("SHIFT read with a core reset %0d cycles after its request: %h, expected %h or 0", offset,
                       result.data, value));
      read_expect(ADDR_SHIFT, 32'h0);
    end

    // core reset in mid-traffic, with an access and a beat offered in the first cycle after it
    write_expect(ADDR_SHIFT, case_shift);
    in_mode = 0;
    out_hold = 1'b1;
    queue_brick(0);
    begin
      longint start;
      start = cycle;
      while (!out_valid_seen && cycle - start < 10000)
        tick();
    end
    queue_brick(1);
    tick(60);
    accepts = axil_write_accepts;
    tick_axil();
    axil_write_start(ADDR_SHIFT, 32'h2A2A_2A2A);
    while (axil_write_accepts == accepts)
      tick();
    note($sformatf("core reset: beat taken %0d cycles before, output beat waiting %0b",
                   cycle - in_last_take, m_axis_tvalid));
    rst_n = 1'b0;
    drop_expected();
    tick();
    if (!s_axis_tvalid)
      fail("bench: no input beat offered at the first edge of the reset");
    tick(RESET_CYCLES - 1);
    rst_n = 1'b1;
    release_cycle = cycle;
    restart_input(0);
    axil_read_start(ADDR_SHIFT);
    out_hold = 1'b0;
    out_mode = 1;
    axil_write_finish(result);
    note($sformatf("write accepted before the core reset answered %b", result.resp));
    axil_read_finish(result);
    if (result.aborted || result.resp !== RESP_OKAY || result.data !== 32'h0)
      fail($sformatf("SHIFT read in the first cycle after the core reset: %h response %b, expected 0 OKAY",
                     result.data, result.resp));
    else if (result.start_cycle != release_cycle)
      fail("bench: SHIFT read not offered in the first clk_axil cycle after the release");
    read_expect(ADDR_BRICKS, 0);
    read_expect(ADDR_ERROR, 0);
    write_expect(ADDR_SHIFT, case_shift);
    queue_brick(1);
    wait_drained(20000);
    read_expect(ADDR_BRICKS, 2);
    check_test_mode_bypass();
  endtask

  task automatic run_axil_reset();
    int length;
    longint release_cycle;
    axil_result_t result;
    watchdog_cycles = 50000;
    start_reset();
    setup_case("small");
    for (int word = 125; word < 128; word++)
      for (int lane = 0; lane < 4; lane++)
        write_kernel_lane(word, lane, 16'(word * 4 + lane));

    // AXI4-Lite reset in each clk cycle of a kernel write, engine idle
    measure_write(kernel_addr(127, 3), 32'h0000_4321, length);
    kernel_shadow[127][3] = 16'h4321;
    for (int offset = 0; offset <= length + 1; offset++) begin
      int word;
      int lane;
      logic [15:0] old_value;
      logic [15:0] new_value;
      word = 125 + (offset / 4) % 3;
      lane = offset % 4;
      old_value = kernel_shadow[word][lane];
      new_value = old_value ^ 16'h3C5A ^ 16'(offset);
      tick_axil();
      axil_write_start(kernel_addr(word, lane), {16'h0, new_value}, 4'b0011);
      tick(offset);
      axil_reset_pulse();
      release_cycle = cycle;
      axil_read_start(kernel_addr(word, lane));
      axil_write_finish(result);
      if (!result.aborted && result.resp !== RESP_OKAY)
        fail($sformatf("write finished before the AXI4-Lite reset with response %b", result.resp));
      check_no_replay(word, lane, old_value, new_value, (!result.aborted) ? 2 : 3, "AXI4-Lite reset",
                      release_cycle);
    end

    // AXI4-Lite reset in each clk cycle of a SHIFT write, bricks in flight
    in_mode = 1;
    out_mode = 1;
    queue_brick(0);
    queue_brick(1);
    wait_input(BEATS_IN + 50, 5000);
    for (int offset = 0; offset <= length + 1; offset++) begin
      tick_axil();
      axil_write_start(ADDR_SHIFT, case_shift);
      tick(offset);
      axil_reset_pulse();
      release_cycle = cycle;
      axil_read_start(ADDR_SHIFT);
      axil_write_finish(result);
      axil_read_finish(result);
      if (result.start_cycle != release_cycle)
        fail("bench: SHIFT read not offered in the first cycle after the AXI4-Lite reset");
      if (result.aborted || result.resp !== RESP_OKAY || result.data !== case_shift)
        fail($sformatf("SHIFT read in the first cycle after the AXI4-Lite reset: %h response %b", result.data,
                       result.resp));
      tick($urandom_range(0, 40));
    end
    wait_output(BEATS_OUT * 2, 20000);
    read_expect(ADDR_BRICKS, 2);
    read_expect(ADDR_SHIFT, case_shift);
  endtask

  // both resets at the minimum length, the AXI4-Lite one starting `delay` cycles after the core one
  task automatic both_reset_pulse(input int delay, input int brick);
    int core_start;
    int axil_start;
    int span;
    core_start = (delay >= 0) ? 0 : -delay;
    axil_start = (delay >= 0) ? delay : 0;
    span = ((core_start > axil_start) ? core_start : axil_start) + RESET_CYCLES;
    for (int step = 0; step <= span; step++) begin
      if (step == core_start) begin
        rst_n = 1'b0;
        drop_expected();
      end
      if (step == core_start + RESET_CYCLES) begin
        rst_n = 1'b1;
        restart_input(brick);
      end
      if (step == axil_start)
        s_axil_aresetn = 1'b0;
      if (step == axil_start + RESET_CYCLES)
        s_axil_aresetn = 1'b1;
      if (step < span)
        tick();
    end
  endtask

  task automatic run_both_reset();
    int delays[10] = '{0, 1, -1, 2, -3, 4, -4, 7, -7, 0};
    axil_result_t result;
    watchdog_cycles = 60000;

    // start state left by the simulator, judged only after the first reset
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    #(0.01);
    note($sformatf("start state: s_axis_tready %b m_axis_tvalid %b s_axil_phase %b axil_phase %b m_axis_tdata %h",
                   s_axis_tready, m_axis_tvalid, s_axil_phase, axil_phase, m_axis_tdata));
    tick(3);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    read_expect(ADDR_ID, ID_VALUE);
    setup_case("small");
    for (int word = 125; word < 128; word++)
      for (int lane = 0; lane < 4; lane++)
        write_kernel_lane(word, lane, 16'(word * 4 + lane));
    in_mode = 0;
    out_mode = 1;
    queue_brick(0);

    foreach (delays[index]) begin
      int word;
      int lane;
      logic [15:0] old_value;
      logic [15:0] new_value;
      word = 125 + index % 3;
      lane = index % 4;
      old_value = kernel_shadow[word][lane];
      new_value = old_value ^ 16'h6E17 ^ 16'(index);

      // the last pair lands on a computing brick, the others on a brick being loaded
      if (index == 9) begin
        wait_input(in_pushed, 5000);
        tick(1500);
        tick_axil();
        axil_read_start(ADDR_STATUS);
      end else begin
        tick($urandom_range(20, 150));
        tick_axil();
        axil_write_start(kernel_addr(word, lane), {16'h0, new_value}, 4'b0011);
        tick($urandom_range(0, 12));
      end
      both_reset_pulse(delays[index], 0);
      axil_read_start(ADDR_ID);
      if (index == 9) begin
        axil_read_finish(result);
      end else begin
        axil_write_finish(result);
      end
      axil_read_finish(result);
      if (result.aborted || result.resp !== RESP_OKAY || result.data !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after both resets (delay %0d): %h response %b", delays[index],
                       result.data, result.resp));
      read_expect(ADDR_SHIFT, 32'h0);
      write_expect(ADDR_SHIFT, case_shift);
      if (index != 9) begin
        axil_read_start(kernel_addr(word, lane));
        check_no_replay(word, lane, old_value, new_value, 3, "both resets");
      end
    end

    // the brick restarted by the last pair, and one more
    queue_brick(1);
    wait_drained(20000);
    read_expect(ADDR_BRICKS, 2);
  endtask

  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] second;
    axil_result_t result;
    axil_result_t read_result;
    int level;
    watchdog_cycles = 60000;
    start_reset();
    load_case("small");

    // identity and reset values
    if (MAC_COLUMNS != 7 && MAC_COLUMNS != 8)
      fail($sformatf("MAC_COLUMNS %0d", MAC_COLUMNS));
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SHIFT, 32'h0);
    read_expect(ADDR_BRICKS, 32'h0);
    read_expect(ADDR_STALL_OUTPUT, 32'h0);
    read_expect(ADDR_ERROR, 32'h0);
    read_expect(ADDR_STATUS, 32'h0, 32'h0000_001D);

    // unmapped and read-only addresses
    read_expect(12'h01C, 32'h0);
    read_expect(12'h100, 32'h0);
    read_expect(12'h7FC, 32'h0);
    write_expect(12'h01C, 32'hFFFF_FFFF);
    write_expect(12'h7FC, 32'hFFFF_FFFF);
    write_expect(ADDR_ID, 32'h1234_5678);
    write_expect(ADDR_BRICKS, 32'h1234_5678);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_BRICKS, 32'h0);
    read_expect(ADDR_SHIFT, 32'h0);

    // SHIFT with byte strobes
    write_expect(ADDR_SHIFT, 32'hFFFF_FFFF, 4'hF);
    read_expect(ADDR_SHIFT, 32'h3F3F_3F3F);
    write_expect(ADDR_SHIFT, 32'h0000_0000, 4'b0010);
    read_expect(ADDR_SHIFT, 32'h3F3F_003F);
    write_expect(ADDR_SHIFT, 32'h1500_0000, 4'b1000);
    read_expect(ADDR_SHIFT, 32'h153F_003F);
    write_expect(ADDR_SHIFT, 32'hAAAA_AAAA, 4'b0101);
    read_expect(ADDR_SHIFT, 32'h152A_002A);
    write_expect(ADDR_SHIFT, 32'h0000_0000, 4'b0000);
    read_expect(ADDR_SHIFT, 32'h152A_002A);

    // write and read of one register offered together: the write goes first
    tick_axil();
    axil_write_start(ADDR_SHIFT, 32'h0102_0304);
    axil_read_start(ADDR_SHIFT);
    axil_write_finish(result);
    axil_read_finish(read_result);
    if (result.resp !== RESP_OKAY || read_result.resp !== RESP_OKAY || read_result.data !== 32'h0102_0304)
      fail($sformatf("SHIFT write and read together: read %h response %b/%b, expected 01020304",
                     read_result.data, result.resp, read_result.resp));
    if (read_result.done_cycle < result.done_cycle)
      fail("read answered before the write offered with it");
    tick_axil();
    axil_write_start(kernel_addr(126, 2), 32'h0000_BEEF, 4'b0011);
    axil_read_start(kernel_addr(126, 2));
    axil_write_finish(result);
    axil_read_finish(read_result);
    if (result.resp !== RESP_OKAY || read_result.resp !== RESP_OKAY || read_result.data !== 32'h0000_BEEF)
      fail($sformatf("kernel write and read together: read %h response %b/%b, expected 0000beef",
                     read_result.data, result.resp, read_result.resp));

    // kernel window, every lane, with random response ready
    axil_random_ready = 1'b1;
    for (int word = 0; word < 128; word++)
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] value;
        value = (word < KERNEL_WORDS_USED) ? case_kernel[word][16*lane +: 16] : 16'($urandom);
        write_expect(kernel_addr(word, lane), {16'hFFFF, value}, 4'hF);
        kernel_shadow[word][lane] = value;
        kernel_known[word][lane] = 1'b1;
      end
    for (int word = 0; word < 128; word++)
      for (int lane = 0; lane < 4; lane++)
        read_expect(kernel_addr(word, lane), {16'h0, kernel_shadow[word][lane]});
    axil_random_ready = 1'b0;
    write_expect(kernel_addr(127, 1), 32'h0000_A5A5, 4'hF);
    write_expect(kernel_addr(127, 1), 32'h0000_FF3C, 4'b0001);
    read_expect(kernel_addr(127, 1), 32'h0000_A53C);
    write_expect(kernel_addr(127, 1), 32'h0000_7700, 4'b0010);
    read_expect(kernel_addr(127, 1), 32'h0000_773C);
    write_expect(kernel_addr(127, 1), 32'hFFFF_FFFF, 4'b1100);
    read_expect(kernel_addr(127, 1), 32'h0000_773C);
    kernel_shadow[127][1] = 16'h773C;

    // kernel refused while a brick computes
    write_expect(ADDR_SHIFT, case_shift);
    in_mode = 0;
    out_mode = 0;
    queue_brick(0);
    wait_input(BEATS_IN, 3000);
    tick(20);
    read_value(ADDR_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %h: busy not set while a brick computes", status));
    level = int'(case_in[0][129:128]);
    read_expect(kernel_addr(3, level), 32'h0, '1, RESP_SLVERR);
    write_expect(kernel_addr(3, level), 32'h0000_7FFF ^ {16'h0, kernel_shadow[3][level]}, 4'hF, RESP_SLVERR);
    read_expect(kernel_addr(100, 0), 32'h0, '1, RESP_SLVERR);

    // malformed brick: kind flipped on beats 100 and 600, tlast on beat 300
    queue_brick(1, 1'b1);
    wait_input(2 * BEATS_IN, 10000);
    read_expect(ADDR_ERROR, 32'h1);
    write_expect(ADDR_ERROR, 32'h0);
    read_expect(ADDR_ERROR, 32'h1);
    write_expect(ADDR_ERROR, 32'hFFFF_FFFE);
    read_expect(ADDR_ERROR, 32'h1);
    write_expect(ADDR_ERROR, 32'h1);
    read_expect(ADDR_ERROR, 32'h0);

    // back-pressure counter and status during a long output hold
    wait_output(BEATS_OUT, 10000);
    out_hold = 1'b1;
    tick(3000);
    read_value(ADDR_STALL_OUTPUT, first);
    tick(500);
    read_value(ADDR_STALL_OUTPUT, second);
    read_value(ADDR_STATUS, status);
    if (second - first < 400)
      fail($sformatf("STALL_OUTPUT rose by %0d over about 500 held cycles", second - first));
    if (status[1] !== 1'b1 || status[2] !== 1'b1)
      fail($sformatf("STATUS %h during an output hold: stall and hold expected", status));
    out_hold = 1'b0;
    wait_output(2 * BEATS_OUT, 20000);
    read_expect(ADDR_BRICKS, 2);
    read_expect(ADDR_ERROR, 32'h0);
    read_expect(kernel_addr(3, level), {16'h0, kernel_shadow[3][level]});
    read_value(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b0)
      fail($sformatf("STATUS %h after the last brick: busy and hold expected low", status));
    read_value(ADDR_STALL_OUTPUT, first);
    tick(300);
    read_value(ADDR_STALL_OUTPUT, second);
    if (second != first)
      fail("STALL_OUTPUT rose with no back-pressure");
    // an idle engine waits for a brick, so the missing-brick source is asserted
    read_value(ADDR_STALL_INPUT, first);
    tick(300);
    read_value(ADDR_STALL_INPUT, second);
    read_value(ADDR_STATUS, status);
    if (second - first < 290)
      fail($sformatf("STALL_INPUT rose by %0d over about 300 idle cycles", second - first));
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %h while idle: stall expected", status));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------
  initial begin
    for (int word = 0; word < 128; word++)
      for (int lane = 0; lane < 4; lane++) begin
        kernel_shadow[word][lane] = '0;
        kernel_known[word][lane] = 1'b0;
      end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "slow_input": run_slow_input();
      "levels": run_levels();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "both_reset": run_both_reset();
      "registers": run_registers();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing left over
    tick(200);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d output beats still expected", expect_queue.size()));
    if (in_queue.size() != 0)
      fail($sformatf("%0d input beats not accepted", in_queue.size()));
    if (write_busy || read_busy || write_open || read_open)
      fail("AXI4-Lite transfer still open at the end");
    $display("test %s: %0d output beats checked, %0d cycles", test_name, out_matched, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
