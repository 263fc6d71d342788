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
  localparam longint POT_MAX = 64'sh7FFF_FFFF;
  localparam longint POT_MIN = -64'sh8000_0000;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_BRICKS = 12'h00C;
  localparam logic [11:0] ADDR_STALL_OUTPUT = 12'h010;
  localparam logic [11:0] ADDR_STALL_INPUT = 12'h014;
  localparam logic [11:0] ADDR_ERROR = 12'h018;
  localparam logic [11:0] ADDR_SATURATED = 12'h01C;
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
  logic [31:0] case_saturation [0:MAX_BRICKS-1];
  bit [3:0] case_flags [0:MAX_BRICKS*BEATS_OUT-1];  // saturated lanes of each output beat
  event flags_request;
  bit flags_ready = 1'b0;
  string case_name = "";
  int case_bricks = 0;
  logic [31:0] case_shift = '0;
  bit [3:0] case_levels = '0;

  // Cases come from tests/cases/ unless +cases names another folder (a patched copy's)
  task automatic load_case(input string name);
    string folder;
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/";
    folder = {cases, name, "/"};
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
    load_saturation(folder);
    flags_ready = 1'b0;
    -> flags_request;
    wait (flags_ready);
    note($sformatf("case %s: %0d bricks, SHIFT %h, levels %b, saturated %0d", name, case_bricks, case_shift,
                   case_levels, saturation_sum(0, case_bricks - 1)));
  endtask

  // One count per brick, read line by line, since $readmemh leaves a missing or short file
  // looking like zeros in a two-state simulator
  task automatic load_saturation(input string folder);
    int file;
    int lines;
    logic [31:0] value;
    for (int brick = 0; brick < MAX_BRICKS; brick++)
      case_saturation[brick] = '0;
    file = $fopen({folder, "saturation.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no saturation.hex", case_name));
      return;
    end
    lines = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      if (lines < MAX_BRICKS)
        case_saturation[lines] = value;
      lines++;
    end
    $fclose(file);
    if (lines != case_bricks)
      fail($sformatf("case %s: saturation.hex has %0d lines for %0d bricks", case_name, lines, case_bricks));
  endtask

  function automatic longint saturation_sum(input int first, input int last);
    longint total;
    total = 0;
    for (int brick = first; brick <= last; brick++)
      total += longint'(case_saturation[brick]);
    return total;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Saturation flags of each potential, from the bench's own arithmetic
  // ---------------------------------------------------------------------------------------------
  // The flags are checked against out.hex and saturation.hex, so they rest on the case files.
  // The brick lives in module arrays and the tap loops run to a variable bound, because a
  // simulator that unrolls the 729 taps, or copies them into every caller, makes the bench too
  // large to build in reasonable time.
  shortint flag_charge [16][16][16];
  int flag_prefill [8][8][8];
  shortint flag_coefficient [5][5][5];
  int flag_radius = 4;

  function automatic longint round_half_even(input longint total, input int shift);
    longint floor_value;
    longint remainder;
    longint half;
    if (shift == 0)
      return total;
    if (shift >= 44)
      return 0;
    floor_value = total >>> shift;
    remainder = total & ((64'sd1 <<< shift) - 1);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half)
      return floor_value + 1;
    if (remainder == half)
      return floor_value + (floor_value & 1);
    return floor_value;
  endfunction

  function automatic longint clamp(input longint value);
    if (value > POT_MAX)
      return POT_MAX;
    if (value < POT_MIN)
      return POT_MIN;
    return value;
  endfunction

  function automatic longint point_sum(input int x, input int y, input int z);
    longint total;
    total = 0;
    for (int dz = -flag_radius; dz <= flag_radius; dz++)
      for (int dy = -flag_radius; dy <= flag_radius; dy++)
        for (int dx = -flag_radius; dx <= flag_radius; dx++)
          total += longint'(flag_coefficient[(dz < 0) ? -dz : dz][(dy < 0) ? -dy : dy][(dx < 0) ? -dx : dx]) *
                   longint'(flag_charge[z + dz + 4][y + dy + 4][x + dx + 4]);
    return total;
  endfunction

  task automatic derive_flags(input int brick);
    int level;
    int shift;
    int count;
    int differences;
    level = int'(case_in[brick*BEATS_IN][129:128]);
    shift = int'(case_shift[8*level +: 6]);
    for (int beat = 0; beat < BEATS_CHARGE; beat++)
      for (int lane = 0; lane < 8; lane++)
        flag_charge[beat / 32][(beat / 2) % 16][8 * (beat % 2) + lane] = case_in[brick*BEATS_IN + beat][16*lane +: 16];
    for (int point = 0; point < BEATS_IN - BEATS_CHARGE; point++)
      for (int lane = 0; lane < 4; lane++)
        flag_prefill[point / 16][(point / 2) % 8][4 * (point % 2) + lane] =
          case_in[brick*BEATS_IN + BEATS_CHARGE + point][32*lane +: 32];
    for (int word = 0; word < KERNEL_WORDS_USED; word++)
      flag_coefficient[word / 25][(word / 5) % 5][word % 5] = case_kernel[word][16*level +: 16];

    count = 0;
    differences = 0;
    for (int beat = 0; beat < BEATS_OUT; beat++) begin
      case_flags[brick*BEATS_OUT + beat] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        int x;
        int y;
        int z;
        longint rounded;
        longint added;
        logic [31:0] expected;
        x = 4 * (beat % 2) + lane;
        y = (beat / 2) % 8;
        z = beat / 16;
        if (x >= MAC_COLUMNS)
          continue;
        rounded = round_half_even(point_sum(x, y, z), shift);
        added = clamp(rounded) + longint'(flag_prefill[z][y][x]);
        if (clamp(rounded) != rounded || clamp(added) != added) begin
          case_flags[brick*BEATS_OUT + beat][lane] = 1'b1;
          count++;
        end
        expected = case_out[brick*BEATS_OUT + beat][32*lane +: 32];
        if (32'(clamp(added)) !== expected) begin
          differences++;
          if (differences <= 3)
            fail($sformatf("case %s brick %0d: bench arithmetic gives %h at x %0d y %0d z %0d, out.hex %h",
                           case_name, brick, 32'(clamp(added)), x, y, z, expected));
        end
      end
    end
    if (count != int'(case_saturation[brick]))
      fail($sformatf("case %s brick %0d: %0d potentials saturate by the bench arithmetic, saturation.hex gives %0d",
                     case_name, brick, count, case_saturation[brick]));
  endtask

  // one process derives the flags for every load, so that the arithmetic is built once
  always begin : flag_deriver
    @(flags_request);
    for (int brick = 0; brick < case_bricks; brick++)
      derive_flags(brick);
    flags_ready = 1'b1;
  end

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
  longint in_longest_wait [MAX_BRICKS] = '{default: 0};  // longest wait between two beats of a brick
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
    int brick;
    @(posedge clk);
    taken = s_axis_tvalid && (s_axis_tready === 1'b1);
    if (armed && !rst_n && s_axis_tready !== 1'b0)
      fail("s_axis_tready not low during core reset");
    if (taken) begin
      if (in_queue.size() > 0)
        void'(in_queue.pop_front());
      brick = int'(in_accepted / BEATS_IN);
      if (in_accepted % BEATS_IN != 0 && brick < MAX_BRICKS && cycle - in_last_take > in_longest_wait[brick])
        in_longest_wait[brick] = cycle - in_last_take;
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
    logic [3:0] saturated;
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
  longint out_offer_edge[$];     // for each beat taken since time 0, the edge at which it was first offered
  bit out_offer_rose[$];         // and whether m_axis_tvalid was low before it
  longint quiet_beat = -1;       // no potential of this beat may be counted by edge quiet_cycle
  longint quiet_cycle = 0;

  // SATURATED and ERROR[1] as the beats taken since the last core reset give them
  longint report_saturated = 0;
  bit report_error = 1'b0;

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
    logic valid_before;
    bit taken_before;
    longint offer_edge;
    bit offer_rose;
    @(posedge clk);
    valid = m_axis_tvalid;
    last = m_axis_tlast;
    data = m_axis_tdata;
    if (valid === 1'b1 && (valid_before !== 1'b1 || taken_before)) begin
      offer_edge = cycle - 1;
      offer_rose = (valid_before !== 1'b1);
    end
    taken_before = (valid === 1'b1) && m_axis_tready;
    valid_before = valid;
    if (armed) begin
      if (!rst_n && valid !== 1'b0)
        fail("m_axis_tvalid not low during core reset");
      if (!rst_n) begin
        report_saturated = 0;
        report_error = 1'b0;
      end
      if (pending && rst_n && reset_prev) begin
        if (valid !== 1'b1)
          fail("m_axis_tvalid dropped before the beat was taken");
        else if ({last, data} !== pending_beat)
          fail("m_axis_tdata or m_axis_tlast changed while the beat waited for ready");
      end
      if (valid === 1'b1)
        out_valid_seen = 1'b1;
      if (valid === 1'b1 && m_axis_tready) begin
        out_offer_edge.push_back(offer_edge);
        out_offer_rose.push_back(offer_rose);
        // with no freeze, lane 0 of a beat offered into an empty output at edge E is counted at E - 3
        if (out_beats == quiet_beat && offer_edge - 3 <= quiet_cycle)
          fail($sformatf("bench: register read answered at edge %0d, but beat %0d offered at edge %0d may already be counted",
                         quiet_cycle, out_beats, offer_edge));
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
        else begin
          expect_t expected;
          expected = expect_queue.pop_front();
          check_beat(expected, last, data);
          report_saturated += $countones(expected.saturated);
          if (expected.saturated != 4'h0)
            report_error = 1'b1;
        end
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
      expect_queue.push_back('{serial: brick_serial, beat: beat, last: line[128],
                               saturated: case_flags[brick*BEATS_OUT + beat], data: line[127:0]});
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
  longint write_handshake_edge = -1;  // clk edge of the last write's AW and W handshakes
  longint read_open_cycle = 0;
  longint read_accept_edge = -1;      // clk edge of the last read's AR handshake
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
            write_handshake_edge = cycle;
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
            read_accept_edge = cycle;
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
  // Input stall count, from the ports
  // ---------------------------------------------------------------------------------------------
  // The missing-brick source is internal, so each cycle of a transit is known to count (every brick
  // completed since the core reset has sent its last plane's first output beat, so none is in flight
  // and the next half is not loaded), known not to count (a brick has sent its first output beat and
  // cannot have finished its 5,832 cycles of compute), or unknown. The count then lies in
  // [stall_low, stall_high], and a read is exact only where the two meet.
  localparam int STALL_HISTORY = 1024;
  localparam int FLIGHT_CYCLES = 5400;   // 5,832 compute cycles less a margin for the pipeline
  localparam int LAST_PLANE_BEAT = 7 * 16;
  localparam longint STALL_MAX = 64'h0000_0000_FFFF_FFFF;

  bit stall_transit = 1'b0;
  longint stall_low = 0;
  longint stall_high = 0;
  longint stall_beats = 0;               // beats taken since the core reset
  longint stall_outputs = 0;             // output beats taken since the core reset
  longint stall_brick_end [$];           // edge of beat 639 of each brick since the core reset
  longint stall_brick_output [$];        // edge of the first output beat taken of each brick
  longint stall_transit_start = -1;
  longint stall_unknown = 0;             // transit cycles since the core reset with the source unknown
  longint stall_low_at [STALL_HISTORY];
  longint stall_high_at [STALL_HISTORY];
  bit stall_moved_at [STALL_HISTORY];

  longint stall_read_first = 0;         // the last read's window of edges
  longint stall_read_last = 0;

  typedef struct packed {
    longint start;
    longint finish;
  } transit_t;
  transit_t stall_transits [$];          // transits ended since the core reset, from the port edges

  // 1 counted, 0 not counted, 2 unknown, for the cycle that ends at this edge
  function automatic int missing_source();
    int complete;
    complete = int'(stall_beats / BEATS_IN);
    if (complete == 0 || stall_outputs >= longint'(complete - 1) * BEATS_OUT + LAST_PLANE_BEAT + 1)
      return 1;
    for (int brick = 0; brick < complete; brick++)
      if (brick < stall_brick_output.size() && cycle <= stall_brick_end[brick] + FLIGHT_CYCLES)
        return 0;
    return 2;
  endfunction

  always @(posedge clk) begin : stall_model
    bit moved;
    int source;
    moved = 1'b0;
    if (stall_transit) begin
      moved = 1'b1;
      source = missing_source();
      if (source == 1) begin
        stall_low++;
        stall_high++;
      end else if (source == 2) begin
        stall_high++;
        stall_unknown++;
      end
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1 && rst_n) begin
      if (!stall_transit && !s_axis_tlast)
        stall_transit_start = cycle;
      if (s_axis_tlast && stall_transit)
        stall_transits.push_back('{start: stall_transit_start, finish: cycle});
      stall_transit = !s_axis_tlast;
      stall_beats++;
      if (stall_beats % BEATS_IN == 0)
        stall_brick_end.push_back(cycle);
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready && rst_n) begin
      if (stall_outputs % BEATS_OUT == 0)
        stall_brick_output.push_back(cycle);
      stall_outputs++;
    end
    if (!rst_n) begin
      moved = stall_transit || stall_high != 0;
      stall_transit = 1'b0;
      stall_low = 0;
      stall_high = 0;
      stall_beats = 0;
      stall_outputs = 0;
      stall_unknown = 0;
      stall_brick_end.delete();
      stall_brick_output.delete();
      stall_transits.delete();
    end
    stall_low_at[cycle % STALL_HISTORY] = stall_low;
    stall_high_at[cycle % STALL_HISTORY] = stall_high;
    stall_moved_at[cycle % STALL_HISTORY] = moved;
  end

  // STALL_INPUT against the model. The read may sample the count at any edge from its AR handshake
  // to its R handshake, so the bounds span that window. With `exact` the bench must have arranged
  // a read that the ports fix.
  task automatic check_stall_input(input string where, input bit exact, output logic [31:0] value);
    axil_result_t result;
    longint first;
    longint last;
    longint low;
    longint high;
    axil_read(ADDR_STALL_INPUT, result);
    value = result.data;
    first = read_accept_edge - 1;
    last = result.done_cycle;
    stall_read_first = first;
    stall_read_last = last;
    if (result.aborted || result.resp !== RESP_OKAY || cycle - first >= STALL_HISTORY) begin
      fail($sformatf("%s: STALL_INPUT read response %b%s", where, result.resp, result.aborted ? " (aborted)" : ""));
      return;
    end
    low = stall_low_at[first % STALL_HISTORY];
    high = stall_high_at[last % STALL_HISTORY];
    for (longint edge_number = first + 1; edge_number <= last; edge_number++)
      if (stall_moved_at[edge_number % STALL_HISTORY] && exact) begin
        fail($sformatf("bench: %s: STALL_INPUT read from edge %0d to %0d while a brick was in transit", where,
                       first + 1, last));
        break;
      end
    if (low > STALL_MAX)
      low = STALL_MAX;
    if (high > STALL_MAX)
      high = STALL_MAX;
    if (exact && low != high)
      fail($sformatf("bench: %s: STALL_INPUT not fixed by the ports (%0d to %0d)", where, low, high));
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: STALL_INPUT %0d, expected %0d%s", where, value, low,
                     (low == high) ? "" : $sformatf(" to %0d", high)));
    else if (low == high)
      note($sformatf("%s: STALL_INPUT %0d as expected", where, value));
    else
      note($sformatf("%s: STALL_INPUT %0d within %0d to %0d (%0d transit cycles with the source unknown)", where,
                     value, low, high, stall_unknown));
  endtask

  // A rise while a brick is in transit, between two reads less than STALL_HISTORY edges apart. Each
  // read may sample anywhere in its window, so the rise is bounded, not exact.
  logic [31:0] rise_value;
  longint rise_first;
  longint rise_last;

  task automatic stall_rise_start(input string where);
    check_stall_input(where, 1'b0, rise_value);
    rise_first = stall_read_first;
    rise_last = stall_read_last;
  endtask

  task automatic stall_rise_check(input string where, input longint least);
    logic [31:0] value;
    longint low;
    longint high;
    check_stall_input(where, 1'b0, value);
    if (stall_read_last - rise_first >= STALL_HISTORY) begin
      fail($sformatf("bench: %s: reads %0d edges apart", where, stall_read_last - rise_first));
      return;
    end
    low = stall_low_at[stall_read_first % STALL_HISTORY] - stall_low_at[rise_last % STALL_HISTORY];
    high = stall_high_at[stall_read_last % STALL_HISTORY] - stall_high_at[rise_first % STALL_HISTORY];
    if (low < least)
      fail($sformatf("bench: %s: a rise of %0d to %0d expected, %0d needed", where, low, high, least));
    if (longint'(value - rise_value) < low || longint'(value - rise_value) > high)
      fail($sformatf("%s: STALL_INPUT rose by %0d, expected %0d to %0d", where, value - rise_value, low, high));
    else
      note($sformatf("%s: STALL_INPUT rose by %0d, expected %0d to %0d", where, value - rise_value, low, high));
  endtask

  // transit cycles of the transits ended since `first`, from the port edges alone
  function automatic longint transit_cycles(input int first);
    longint total;
    total = 0;
    for (int index = first; index < stall_transits.size(); index++)
      total += stall_transits[index].finish - stall_transits[index].start;
    return total;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------------------------
  task automatic run_workload();
    longint longest;
    logic [31:0] value;
    watchdog_cycles = 60000;
    start_reset();
    setup_case("workload");
    check_stall_input("workload after reset", 1'b1, value);
    in_mode = 0;
    out_mode = 0;

    // The bricks stream back to back, so that brick 1's beats meet brick 0's first bank reads;
    // the count after one brick is read exactly in the other runs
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

    // input rate, brick 0 with the banks idle and brick 1 while brick 0 computes
    // Compute reads at most three cycles in a row (words 0 to 2 of a row), and a freeze ends on a
    // read only if it held one, so any five cycles take the two writes of a beat.
    note($sformatf("longest wait between input beats: %0d cycles in brick 0, %0d in brick 1",
                   in_longest_wait[0], in_longest_wait[1]));
    if (in_longest_wait[0] > 2)
      fail($sformatf("input beats %0d cycles apart while the banks were idle, 2 expected", in_longest_wait[0]));
    if (in_longest_wait[1] > 5)
      fail($sformatf("input beats %0d cycles apart while a brick computed, at most 5 expected",
                     in_longest_wait[1]));
    read_expect(ADDR_BRICKS, case_bricks);
    read_expect(ADDR_ERROR, 0);
    read_value(ADDR_STALL_OUTPUT, value);
    note($sformatf("STALL_OUTPUT %0d", value));
    check_stall_input("workload end", 1'b0, value);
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

    // brick 1 prefill arrives late, after brick 0 has left the accumulators; brick 1 starts once
    // brick 0 is seen to compute, so that its charges count nothing
    in_stop_at = BEATS_IN;
    queue_brick(0);
    queue_brick(1);
    wait_input(BEATS_IN, 20000);
    check_stall_input("stalls brick 0", 1'b1, count_start);
    wait_output(1, 20000);
    in_stop_at = BEATS_IN + BEATS_CHARGE;
    wait_output(113, 20000);
    stall_rise_start("stalls, brick 0 finished");
    tick(800);
    read_value(ADDR_STATUS, status);
    if (status[1] !== 1'b1 || status[4] !== 1'b0)
      fail($sformatf("STATUS %h while brick 1 waits for its prefill: stall 1 and half 1 not loaded expected", status));
    stall_rise_check("stalls, brick 1 waiting for its prefill", 700);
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
    check_stall_input("stalls end", 1'b0, count_end);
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
    check_stall_input("slow_input after reset", 1'b1, count_start);

    // each brick waits at beat 0 until the one before has sent its last plane's first beat, so the
    // engine waits for every brick from its first beat to its last
    in_stop_at = in_accepted;
    for (int brick = 0; brick < case_bricks; brick++) begin
      queue_brick(brick);
      if (brick > 0)
        wait_output(BEATS_OUT * (brick - 1) + LAST_PLANE_BEAT + 1, 12000);
      in_stop_at = BEATS_IN * (brick + 1);
      wait_input(BEATS_IN * (brick + 1), 12000);
      check_stall_input($sformatf("slow_input brick %0d", brick), 1'b1, count_end);
    end
    in_stop_at = -1;
    wait_output(BEATS_OUT * case_bricks, 12000 * case_bricks);
    check_stall_input("slow_input end", 1'b1, count_end);
    note($sformatf("STALL_INPUT rose by %0d over %0d transit cycles", count_end - count_start, transit_cycles(0)));
    if (longint'(count_end - count_start) != transit_cycles(0))
      fail("STALL_INPUT differs from the transit cycles of bricks sent to a waiting engine");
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

  // STALL_INPUT by the rule of release 2.1. Every brick goes to an idle engine, which waits for it
  // from its first beat to its last, so each count is the sum of the transits seen at the port.
  task automatic expect_stall_input(input string where, input longint expected);
    logic [31:0] value;
    check_stall_input(where, 1'b1, value);
    if (stall_low != expected)
      fail($sformatf("bench: %s: model %0d against %0d from the transits", where, stall_low, expected));
    if (longint'(value) != expected)
      fail($sformatf("%s: STALL_INPUT %0d, %0d expected", where, value, expected));
  endtask

  // the transits since index `first`, which must number `count`
  task automatic transits_since(input int first, input int count, input string where, output longint total);
    if (stall_transits.size() != first + count)
      fail($sformatf("bench: %s: %0d transits, %0d expected", where, stall_transits.size() - first, count));
    for (int index = first; index < stall_transits.size(); index++)
      note($sformatf("%s: transit from edge %0d to %0d", where, stall_transits[index].start,
                     stall_transits[index].finish));
    total = transit_cycles(first);
  endtask

  task automatic run_stall_input();
    localparam int PAUSE = 137;
    longint expected;
    longint cycles;
    longint start;
    longint base;
    int first;
    logic [31:0] status;
    watchdog_cycles = 90000;
    start_reset();

    // idle after reset
    expect_stall_input("after reset", 0);
    setup_case("small");
    tick(1000);
    read_value(ADDR_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %h while idle after reset: stall expected", status));
    expect_stall_input("idle after reset", 0);

    // one brick with s_axis_tvalid low for PAUSE cycles after beat 199
    in_mode = 0;
    out_mode = 0;
    base = out_beats;
    start = in_accepted;
    first = stall_transits.size();
    in_stop_at = start + 200;
    queue_brick(0);
    wait_input(start + 200, 3000);
    tick(PAUSE);
    in_stop_at = -1;
    wait_input(start + BEATS_IN, 3000);
    transits_since(first, 1, "paused brick", expected);
    if (expected < BEATS_IN - 1 + PAUSE)
      fail($sformatf("bench: paused brick in transit for %0d cycles only", expected));
    expect_stall_input("paused brick", expected);

    // idle after the job's last brick, computing and then idle
    tick(1000);
    expect_stall_input("paused brick computing", expected);
    wait_output(base + BEATS_OUT, 10000);
    tick(2000);
    expect_stall_input("idle after the last brick", expected);

    // core reset after beat 300 of a brick, then the first brick after the release
    start = in_accepted;
    queue_brick(1);
    wait_input(start + 301, 3000);
    rst_n = 1'b0;
    drop_expected();
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    in_queue.delete();
    in_pushed = in_accepted;
    in_stop_at = in_accepted;
    in_restart = 1'b1;
    tick(4);
    expect_stall_input("after a core reset in mid-brick", 0);
    write_expect(ADDR_SHIFT, case_shift);
    tick(300);
    expect_stall_input("idle after the core reset", 0);
    base = out_beats;
    start = in_accepted;
    queue_brick(1);
    in_stop_at = -1;
    wait_input(start + BEATS_IN, 3000);
    transits_since(0, 1, "first brick after the core reset", expected);
    expect_stall_input("first brick after the core reset", expected);
    wait_output(base + BEATS_OUT, 10000);

    // AXI4-Lite resets between bricks, while beats flow and while a brick waits at beat 400
    axil_reset_pulse();
    expect_stall_input("after an AXI4-Lite reset between bricks", expected);
    base = out_beats;
    start = in_accepted;
    first = stall_transits.size();
    in_stop_at = start + 400;
    queue_brick(0);
    wait_input(start + 250, 3000);
    axil_reset_pulse();
    wait_input(start + 400, 3000);
    tick(20);
    axil_reset_pulse();
    tick(20);
    in_stop_at = -1;
    wait_input(start + BEATS_IN, 3000);
    transits_since(first, 1, "brick with AXI4-Lite resets", cycles);
    expected += cycles;
    expect_stall_input("brick with AXI4-Lite resets", expected);
    wait_output(base + BEATS_OUT, 10000);
    axil_reset_pulse();
    expect_stall_input("after an AXI4-Lite reset after the brick", expected);

    // tlast on beat 300 ends the transit, so the read in the pause after it is exact, and beat 301
    // starts another that ends at beat 639
    base = out_beats;
    start = in_accepted;
    first = stall_transits.size();
    in_stop_at = start + 301;
    queue_brick(1, 1'b1);
    wait_input(start + 301, 3000);
    tick(PAUSE);
    transits_since(first, 1, "beats 0 to 300", cycles);
    expect_stall_input("malformed brick, paused after tlast on beat 300", expected + cycles);
    tick(PAUSE);
    in_stop_at = -1;
    wait_input(start + BEATS_IN, 3000);
    transits_since(first, 2, "malformed brick", cycles);
    expected += cycles;
    expect_stall_input("malformed brick", expected);
    note($sformatf("malformed brick: %0d cycles from beat 0 to beat 639, %0d of them in transit",
                   stall_transits[first + 1].finish - stall_transits[first].start,
                   stall_transits[first + 1].finish - stall_transits[first + 1].start +
                   stall_transits[first].finish - stall_transits[first].start));
    wait_output(base + BEATS_OUT, 10000);
    read_expect(ADDR_ERROR, 32'h1);
    write_expect(ADDR_ERROR, 32'h1);
    expect_stall_input("end", expected);
    read_expect(ADDR_BRICKS, 3);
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
    read_expect(ADDR_STALL_INPUT, 32'h0);
    read_expect(ADDR_ERROR, 32'h0);
    read_expect(ADDR_SATURATED, 32'h0);
    read_expect(ADDR_STATUS, 32'h0, 32'h0000_001D);

    // unmapped and read-only addresses
    read_expect(12'h020, 32'h0);
    read_expect(12'h100, 32'h0);
    read_expect(12'h7FC, 32'h0);
    write_expect(12'h020, 32'hFFFF_FFFF);
    write_expect(ADDR_SATURATED, 32'hFFFF_FFFF);
    write_expect(12'h7FC, 32'hFFFF_FFFF);
    write_expect(ADDR_ID, 32'h1234_5678);
    write_expect(ADDR_BRICKS, 32'h1234_5678);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_BRICKS, 32'h0);
    read_expect(ADDR_SATURATED, 32'h0);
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

    // malformed brick: kind flipped on beats 100 and 600, tlast on beat 300; sent once brick 0 is
    // seen to compute, so that its transit counts nothing
    wait_output(1, 10000);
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
    // an idle engine waits for a brick, so the missing-brick source is asserted, but with no brick
    // in transit nothing is counted
    check_stall_input("registers, idle", 1'b1, first);
    tick(300);
    check_stall_input("registers, 300 cycles later", 1'b1, second);
    read_value(ADDR_STATUS, status);
    if (second != first)
      fail($sformatf("STALL_INPUT rose by %0d over 300 idle cycles", second - first));
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %h while idle: stall expected", status));

    // SHIFT written as soon as STATUS[0] reads 0 after a brick. The brick's last plane leaves the
    // output after that, and it must keep the shift that the brick computed with.
    write_expect(ADDR_SHIFT, case_shift);
    queue_brick(0);
    shift_after_busy(level);
    wait_output(3 * BEATS_OUT, 12000);
    write_expect(ADDR_SHIFT, case_shift);
  endtask

  task automatic shift_after_busy(input int level);
    logic [31:0] status;
    logic [31:0] moved;
    bit busy_seen;
    int polls;
    busy_seen = 1'b0;
    polls = 0;
    forever begin
      read_value(ADDR_STATUS, status);
      polls++;
      if (status[0] === 1'b1)
        busy_seen = 1'b1;
      else if (busy_seen)
        break;
      if (polls > 2000) begin
        fail("STATUS[0] did not rise and fall again for one brick");
        break;
      end
    end
    moved = case_shift;
    moved[8*level +: 6] = case_shift[8*level +: 6] ^ 6'h04;
    write_expect(ADDR_SHIFT, moved);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Saturation report
  // ---------------------------------------------------------------------------------------------
  localparam longint SATURATED_MAX = 64'h0000_0000_FFFF_FFFF;

  bit format_expected = 1'b0;    // ERROR[0], where a run follows it
  int axil_parity = 0;           // clk edges of clk_axil are those of this parity
  int write_latency = 0;         // edges from a write's request to its AW and W handshakes
  int read_latency = 0;          // edges from a read's request to its AR handshake
  int read_answer = 0;           // edges from the AR handshake to the R handshake
  longint plane_pattern [16];    // offer edge of each beat of a plane after the plane's first
  bit pattern_known = 1'b0;
  int clear_rotation = 0;
  int read_rotation = 0;
  int clear_offsets [5] = '{default: 0};  // clears that took effect -2 to 2 edges from the count
  int reads_before = 0;          // timed reads answered before the plane's last saturating count
  int reads_after = 0;           // timed reads accepted after it
  bit rw1c_done = 1'b0;

  // SATURATED and ERROR against the beats taken since the last core reset; ERROR[0] only where
  // the run follows it
  task automatic check_report(input string where, input bit format_known, output longint done_cycle);
    axil_result_t result;
    logic [31:0] saturated;
    logic [31:0] mask;
    saturated = (report_saturated > SATURATED_MAX) ? 32'hFFFF_FFFF : 32'(report_saturated);
    mask = format_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
    axil_read(ADDR_SATURATED, result);
    if (result.aborted || result.resp !== RESP_OKAY || result.data !== saturated)
      fail($sformatf("%s: SATURATED %0d response %b, expected %0d", where, result.data, result.resp, saturated));
    axil_read(ADDR_ERROR, result);
    if (result.aborted || result.resp !== RESP_OKAY || (result.data & mask) !== ({30'h0, report_error, format_expected} & mask))
      fail($sformatf("%s: ERROR %h response %b, expected %0b%s", where, result.data, result.resp, report_error,
                     format_known ? (format_expected ? "1" : "0") : "x"));
    done_cycle = result.done_cycle;
  endtask

  // the clk_axil phase, and the edges from a request to its handshakes
  task automatic calibrate_axil();
    axil_result_t result;
    longint offered;
    tick_axil();
    offered = cycle;
    axil_parity = int'(cycle % 2);
    axil_write_start(ADDR_ERROR, 32'h0);
    axil_write_finish(result);
    write_latency = int'(write_handshake_edge - offered);
    tick_axil();
    offered = cycle;
    axil_read_start(ADDR_SATURATED);
    axil_read_finish(result);
    read_latency = int'(read_accept_edge - offered);
    read_answer = int'(result.done_cycle - read_accept_edge);
    note($sformatf("write handshake %0d edges after the request, read handshake %0d, read answer %0d more",
                   write_latency, read_latency, read_answer));
    if (write_latency < 1 || write_latency > 20 || read_latency < 1 || read_latency > 20 || read_answer < 1 ||
        read_answer > 20)
      fail("bench: AXI4-Lite latencies out of range");
  endtask

  // request edge of the parity of clk_axil edges, at or after `edge_number`
  function automatic longint axil_request_edge(input longint edge_number);
    return (edge_number % 2 == longint'(axil_parity)) ? edge_number : edge_number + 1;
  endfunction

  // One plane with m_axis_tready held at 1. Lane i of a beat offered at edge E is counted at
  // edge E - 3 + i. Mode 1 aims a clear of ERROR[1] at the edge at which the plane's last
  // saturating potential is counted (a write takes effect 2 edges after its handshake), and mode
  // 2 aims a read of SATURATED around it. Afterwards both registers are read.
  task automatic plane_check(input int brick, input int plane, input longint first, input int mode);
    int clear_steps [5] = '{0, 1, -1, 2, -2};
    int read_steps [6];
    int plane_count;
    int last_beat;
    int last_lane;
    int offset;
    longint counted_before;
    longint count_edge;
    longint request_edge;
    longint lower;
    longint upper;
    longint done_cycle;
    bit cleared;
    bit timed;
    axil_result_t result;
    axil_result_t timed_result;
    read_steps = '{1, -read_answer - 2, 3, -read_answer - 1, 0, -read_answer};
    if (out_beats != first)
      fail($sformatf("bench: plane starts at output beat %0d, %0d expected", out_beats, first));
    counted_before = report_saturated;
    plane_count = 0;
    last_beat = -1;
    last_lane = 0;
    for (int beat = 0; beat < 16; beat++)
      for (int lane = 0; lane < 4; lane++)
        if (case_flags[brick*BEATS_OUT + plane*16 + beat][lane]) begin
          plane_count++;
          last_beat = beat;
          last_lane = lane;
        end

    wait_output(first + 1, 9000);
    cleared = 1'b0;
    timed = 1'b0;
    if (mode != 0 && pattern_known && last_beat >= 0) begin
      count_edge = out_offer_edge[first] + plane_pattern[last_beat] - 3 + last_lane;
      if (mode == 1) begin
        request_edge = count_edge + clear_steps[clear_rotation % 5] - 2 - write_latency;
        clear_rotation++;
      end else begin
        request_edge = count_edge + read_steps[read_rotation % 6] - read_latency;
        read_rotation++;
      end
      request_edge = axil_request_edge(request_edge);
      if (request_edge > cycle) begin
        tick(int'(request_edge - cycle));
        if (mode == 1) begin
          logic [31:0] data;
          logic [3:0] strobes;
          data = (clear_rotation % 3 == 1) ? 32'hFFFF_FFFE : 32'h0000_0002;
          strobes = (clear_rotation % 2 == 1) ? 4'b0001 : 4'b1111;
          axil_write_start(ADDR_ERROR, data, strobes);
          axil_write_finish(result);
          if (result.aborted || result.resp !== RESP_OKAY)
            fail($sformatf("ERROR clear in brick %0d plane %0d: response %b", brick, plane, result.resp));
          cleared = 1'b1;
        end else begin
          axil_read_start(ADDR_SATURATED);
          axil_read_finish(timed_result);
          if (timed_result.aborted || timed_result.resp !== RESP_OKAY)
            fail($sformatf("SATURATED read in brick %0d plane %0d: response %b", brick, plane, timed_result.resp));
          timed = 1'b1;
        end
      end
    end
    wait_output(first + 16, 3000);

    if (!pattern_known) begin
      for (int beat = 0; beat < 16; beat++)
        plane_pattern[beat] = out_offer_edge[first + beat] - out_offer_edge[first];
      pattern_known = 1'b1;
    end
    for (int beat = 0; beat < 16; beat++)
      if (case_flags[brick*BEATS_OUT + plane*16 + beat] != 4'h0 && !out_offer_rose[first + beat])
        fail($sformatf("bench: brick %0d plane %0d beat %0d was not offered into an empty output", brick, plane,
                       beat));
    if (last_beat >= 0)
      count_edge = out_offer_edge[first + last_beat] - 3 + last_lane;

    // the bit stays set when the clear meets the count or comes before it
    if (cleared) begin
      offset = int'(write_handshake_edge + 2 - count_edge);
      report_error = (offset <= 0);
      if (offset >= -2 && offset <= 2)
        clear_offsets[offset + 2]++;
      note($sformatf("brick %0d plane %0d: clear at edge %0d, last saturating potential (beat %0d lane %0d) at %0d",
                     brick, plane, write_handshake_edge + 2, last_beat, last_lane, count_edge));
    end

    // a read sees every count before its AR handshake and none after its R handshake
    if (timed) begin
      lower = counted_before;
      upper = counted_before;
      for (int beat = 0; beat < 16; beat++)
        for (int lane = 0; lane < 4; lane++)
          if (case_flags[brick*BEATS_OUT + plane*16 + beat][lane]) begin
            longint edge_number;
            edge_number = out_offer_edge[first + beat] - 3 + lane;
            if (edge_number < read_accept_edge)
              lower++;
            if (edge_number <= timed_result.done_cycle)
              upper++;
          end
      if (longint'(timed_result.data) < lower || longint'(timed_result.data) > upper)
        fail($sformatf("brick %0d plane %0d: SATURATED %0d read from edge %0d to %0d, expected %0d to %0d",
                       brick, plane, timed_result.data, read_accept_edge, timed_result.done_cycle, lower, upper));
      if (timed_result.done_cycle < count_edge)
        reads_before++;
      if (read_accept_edge > count_edge)
        reads_after++;
      note($sformatf("brick %0d plane %0d: SATURATED %0d read from edge %0d to %0d, last saturating potential at %0d",
                     brick, plane, timed_result.data, read_accept_edge, timed_result.done_cycle, count_edge));
    end

    check_report($sformatf("%s brick %0d plane %0d", case_name, brick, plane), 1'b1, done_cycle);
    quiet_beat = first + 16;
    quiet_cycle = done_cycle;
  endtask

  // a case with m_axis_tready held at 1 and the input always valid, its report read after every
  // plane; the last brick has no clears, so that a saturating case ends with ERROR[1] set
  task automatic saturation_exact(input string name, input bit malformed_first, input bit aimed);
    longint base;
    setup_case(name);
    in_mode = 0;
    out_mode = 0;
    base = out_beats;
    for (int brick = 0; brick < case_bricks; brick++)
      queue_brick(brick, malformed_first && brick == 0);
    if (malformed_first)
      format_expected = 1'b1;
    for (int brick = 0; brick < case_bricks; brick++)
      for (int plane = 0; plane < 8; plane++) begin
        int mode;
        mode = 0;
        if (aimed && plane % 2 == 1)
          mode = 2;
        else if (aimed && brick < case_bricks - 1)
          mode = 1;
        plane_check(brick, plane, base + brick*BEATS_OUT + plane*16, mode);
      end
    wait_drained(2000);
  endtask

  // RW1C and read-only writes with both ERROR bits set and the engine idle
  task automatic error_write_checks();
    longint done_cycle;
    if (!report_error || !format_expected)
      return;
    write_expect(ADDR_ERROR, 32'h0000_0003, 4'b1110);
    write_expect(ADDR_ERROR, 32'hFFFF_FFFF, 4'b0000);
    write_expect(ADDR_ERROR, 32'hFFFF_FFFC);
    write_expect(ADDR_SATURATED, 32'hFFFF_FFFF);
    write_expect(ADDR_SATURATED, 32'h0000_0000);
    write_expect(ADDR_SATURATED, 32'h0000_0001, 4'b0001);
    write_expect(12'h020, 32'hFFFF_FFFF);
    check_report("writes that clear nothing", 1'b1, done_cycle);
    write_expect(ADDR_ERROR, 32'h0000_0001, 4'b0001);
    format_expected = 1'b0;
    check_report("ERROR write of bit 0", 1'b1, done_cycle);
    write_expect(ADDR_ERROR, 32'h0000_0001);
    check_report("ERROR write of bit 0 again", 1'b1, done_cycle);
    write_expect(ADDR_ERROR, 32'hFFFF_FFFE, 4'b0001);
    report_error = 1'b0;
    check_report("ERROR write of bit 1", 1'b1, done_cycle);
    rw1c_done = 1'b1;
  endtask

  // the report after the output beat `last_beat_out`; then the input may offer up to `stop_at`, so
  // a brick whose last beat is held back cannot start before the read is answered
  task automatic brick_report(input string where, input longint last_beat_out, input longint stop_at);
    longint done_cycle;
    wait_output(last_beat_out, 40000);
    check_report(where, 1'b1, done_cycle);
    in_stop_at = stop_at;
  endtask

  string exact_cases [3] = '{"saturate_round", "saturate_add", "saturate_none"};

  task automatic run_saturation();
    longint base;
    longint start;
    longint done_cycle;
    int reset_plane;
    logic [31:0] value;
    watchdog_cycles = 300000;
    start_reset();
    calibrate_axil();
    check_report("after reset", 1'b1, done_cycle);

    // exact edges: round only and add only with aimed clears and reads, then none
    foreach (exact_cases[index]) begin
      saturation_exact(exact_cases[index], index < 2, index < 2);
      error_write_checks();
    end
    if (!rw1c_done)
      fail("bench: no case left both ERROR bits set, so the RW1C writes were not checked");
    for (int index = 0; index < 5; index++)
      note($sformatf("clears at %0d edges from the count: %0d", index - 2, clear_offsets[index]));
    note($sformatf("timed reads answered before the count: %0d, accepted after it: %0d", reads_before, reads_after));
    for (int index = 1; index <= 3; index++)
      if (clear_offsets[index] < 2)
        fail($sformatf("bench: only %0d clears at %0d edges from the count of a saturating potential",
                       clear_offsets[index], index - 2));
    if (reads_before < 2 || reads_after < 2)
      fail("bench: too few timed reads on either side of a count");

    // both steps under stalls from both sources, with a core reset in mid-brick
    setup_case("saturate_both");
    if (case_bricks < 4)
      fail($sformatf("bench: saturate_both has %0d bricks, 4 needed", case_bricks));
    in_mode = 1;
    out_mode = 2;
    base = out_beats;
    start = in_accepted;
    queue_brick(0, 1'b1);
    queue_brick(1);
    format_expected = 1'b1;
    in_stop_at = start + 2*BEATS_IN - 1;
    brick_report("saturate_both brick 0", base + BEATS_OUT, -1);

    // the reset lands in the drain of a plane of brick 1, after its sixth beat, with a saturating
    // potential in its last beat still to come
    reset_plane = 2;
    while (reset_plane < 7 && case_flags[BEATS_OUT + reset_plane*16 + 15] == 4'h0)
      reset_plane++;
    wait_output(base + BEATS_OUT + reset_plane*16 + 6, 40000);
    tick($urandom_range(0, 6));
    note($sformatf("core reset in brick 1 plane %0d, output beat waiting %0b, SATURATED %0d so far", reset_plane,
                   m_axis_tvalid, report_saturated));
    rst_n = 1'b0;
    drop_expected();
    tick(RESET_CYCLES);
    rst_n = 1'b1;

    // nothing offered until the report has stayed 0 for a while
    in_queue.delete();
    in_pushed = in_accepted;
    start = in_accepted;
    in_stop_at = start;
    in_restart = 1'b1;
    base = out_beats;
    queue_brick(1, 1'b1);
    queue_brick(2);
    queue_brick(3);
    format_expected = 1'b0;
    check_report("first reads after the core reset", 1'b1, done_cycle);
    check_stall_input("saturation, after the core reset", 1'b1, value);
    write_expect(ADDR_SHIFT, case_shift);
    tick(800);
    check_report("800 cycles after the core reset", 1'b1, done_cycle);
    check_stall_input("saturation, 800 cycles after the core reset", 1'b1, value);

    // brick 1 again, malformed, then brick 2 with holds over plane ends and brick 3 with random
    // back-pressure; brick 2 waits at beat 0 for a read
    format_expected = 1'b1;
    in_stop_at = start + BEATS_IN;
    wait_input(start + BEATS_IN, 20000);
    check_stall_input("saturation, brick 1 after the core reset", 1'b1, value);
    in_stop_at = start + 2*BEATS_IN - 1;
    brick_report("saturate_both brick 1 after the reset", base + BEATS_OUT, start + 3*BEATS_IN - 1);
    out_mode = 3;
    out_keep = 1;
    out_plane_low = 300;
    brick_report("saturate_both brick 2", base + 2*BEATS_OUT, -1);
    out_mode = 1;
    brick_report("saturate_both brick 3", base + 3*BEATS_OUT, -1);
    read_value(ADDR_STALL_OUTPUT, value);
    note($sformatf("STALL_OUTPUT %0d since the core reset", value));
    if (value == 0)
      fail("bench: no back-pressure after the core reset");
    check_stall_input("saturation end", 1'b0, value);
    if (value == 0)
      fail("bench: no missing-brick stall after the core reset");
    if (!report_error)
      fail("bench: saturate_both left ERROR[1] clear");
    write_expect(ADDR_ERROR, 32'h0000_0003, 4'b0001);
    report_error = 1'b0;
    format_expected = 1'b0;
    check_report("ERROR write of both bits", 1'b1, done_cycle);
    note($sformatf("SATURATED %0d at the end", report_saturated));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------
  initial begin
    longint done_cycle;
    bit known;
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

    known = 1'b1;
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
      "saturation": run_saturation();
      "stall_input": run_stall_input();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        known = 1'b0;
      end
    endcase

    // nothing left over
    tick(200);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d output beats still expected", expect_queue.size()));
    if (in_queue.size() != 0)
      fail($sformatf("%0d input beats not accepted", in_queue.size()));
    if (write_busy || read_busy || write_open || read_open)
      fail("AXI4-Lite transfer still open at the end");

    // SATURATED and ERROR[1] against saturation.hex of every brick sent since the last core reset
    if (known && expect_queue.size() == 0 && in_queue.size() == 0) begin
      check_report({"end of test ", test_name}, 1'b0, done_cycle);
      $display("test %s: SATURATED %0d, ERROR[1] %0b at the end", test_name, report_saturated, report_error);
    end
    $display("test %s: %0d output beats checked, %0d cycles", test_name, out_matched, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
