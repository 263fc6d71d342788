// Random-stall run of gce_top: potentials, freeze latency of every tile register, the top's guarantees at the tiles
module stall_run_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gce_pkg::*;

  localparam int BEATS_IN = 640;
  localparam int BEATS_CHARGE = 512;
  localparam int BEATS_OUT = 128;
  localparam int BEATS_PLANE = 16;
  localparam int MAX_BRICKS = 16;
  localparam int KERNEL_WORDS_USED = 125;
  localparam int RESET_CYCLES = 8;
  localparam int POSITIONS = 11;
  localparam int TILE_REGISTERS = 5 + POSITIONS;
  localparam int COLUMN_REGISTERS = 9;
  localparam int RESULT_REGISTER = 8;
  localparam int REGISTERS = TILE_REGISTERS + COLUMN_REGISTERS * MAC_COLUMNS;
  localparam int SOURCES = 2;
  localparam int BACKPRESSURE = 0;
  localparam int STARVATION = 1;
  localparam int FIFO_QUIET_FILL = 4;
  localparam int AIM_TIMEOUT = 3000;

  localparam logic [11:0] ADDR_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_BRICKS = 12'h00C;
  localparam logic [11:0] ADDR_STALL_OUTPUT = 12'h010;
  localparam logic [11:0] ADDR_STALL_INPUT = 12'h014;
  localparam logic [11:0] ADDR_ERROR = 12'h018;
  localparam logic [11:0] ADDR_SATURATED = 12'h01C;
  localparam logic [11:0] ADDR_KERNEL = 12'h800;

  localparam realtime CTRL_DELAY = 0.05;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime MEASURE_DELAY = 0.2;

  // ---------------------------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic [SCAN_CHAINS-1:0] scan_out;

  gce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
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
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Clock, watchdog and failures
  // ---------------------------------------------------------------------------------------------
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int seed = 1;

  initial begin
    #0.001;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
  end

  initial begin
    forever begin
      #0.445;
      cycle = cycle + 1;
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("RUN FAIL watchdog at cycle %0d, %0d of %0d output beats", cycle, out_beats, bricks * BEATS_OUT);
      $finish;
    end
  end

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #(CTRL_DELAY);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Case files written by scripts/stall_run.py
  // ---------------------------------------------------------------------------------------------
  logic [131:0] case_in [0:MAX_BRICKS*BEATS_IN-1];
  logic [63:0] case_kernel [0:127];
  logic [31:0] case_info [0:1];
  int bricks = 0;
  bit [3:0] levels_used = '0;

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master, one transfer at a time on clk_axil edges
  // ---------------------------------------------------------------------------------------------
  task automatic axil_edge();
    int guard = 0;
    forever begin
      @(posedge clk);
      if (axil_phase === 1'b1)
        break;
      guard++;
      if (guard > 64) begin
        $display("RUN FAIL no clk_axil edge within 64 cycles");
        $finish;
      end
    end
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int guard = 0;
    axil_edge();
    #(DRIVE_DELAY);
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      axil_edge();
      guard++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && guard < 100);
    #(DRIVE_DELAY);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (guard < 100) begin
      axil_edge();
      guard++;
      if (s_axil_bvalid === 1'b1)
        break;
    end
    if (guard >= 100 || s_axil_bresp !== 2'b00) begin
      $display("RUN FAIL write %h: response %b after %0d clk_axil edges", addr, s_axil_bresp, guard);
      $finish;
    end
    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    int guard = 0;
    axil_edge();
    #(DRIVE_DELAY);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      axil_edge();
      guard++;
    end while (s_axil_arready !== 1'b1 && guard < 100);
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    while (guard < 100) begin
      axil_edge();
      guard++;
      if (s_axil_rvalid === 1'b1)
        break;
    end
    if (guard >= 100 || s_axil_rresp !== 2'b00) begin
      $display("RUN FAIL read %h: response %b after %0d clk_axil edges", addr, s_axil_rresp, guard);
      $finish;
    end
    data = s_axil_rdata;
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Input stream: random gaps, and late halves that pause a brick at one of its beats
  // ---------------------------------------------------------------------------------------------
  bit in_enable = 1'b0;
  int in_next = 0;
  int in_gap = 0;
  int late_beat [MAX_BRICKS];
  int late_cycles [MAX_BRICKS];
  bit late_drained [MAX_BRICKS];
  bit late_active = 1'b0;
  int late_brick = -1;
  longint late_until = 0;
  int late_halves = 0;

  function automatic int random_input_gap();
    int draw;
    draw = $urandom_range(0, 999);
    if (draw < 3)
      return $urandom_range(100, 600);
    if (draw < 300)
      return $urandom_range(1, 4);
    return 0;
  endfunction

  // a late half waits for its time, and a drained one also for every beat of the brick before it
  function automatic bit late_done();
    if (cycle < late_until)
      return 1'b0;
    if (late_drained[late_brick] && out_beats < late_brick * BEATS_OUT)
      return 1'b0;
    return 1'b1;
  endfunction

  always begin : input_driver
    bit taken;
    @(posedge clk);
    taken = s_axis_tvalid && (s_axis_tready === 1'b1);
    if (taken) begin
      in_next++;
      in_gap = random_input_gap();
    end
    #(DRIVE_DELAY);
    if (!s_axis_tvalid || taken) begin
      s_axis_tvalid = 1'b0;
      if (in_enable && in_next < bricks * BEATS_IN) begin
        if (!late_active && in_next == late_beat[in_next / BEATS_IN]) begin
          late_active = 1'b1;
          late_brick = in_next / BEATS_IN;
          late_until = cycle + late_cycles[late_brick];
          late_halves++;
          $display("LATE brick %0d beat %0d cycle %0d wait %0d drained %0d", late_brick, in_next % BEATS_IN, cycle,
                   late_cycles[late_brick], late_drained[late_brick]);
        end
        if (late_active && late_done()) begin
          late_active = 1'b0;
          late_beat[late_brick] = -1;
        end
        if (in_gap > 0) begin
          in_gap--;
        end else if (!late_active) begin
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} = case_in[in_next];
          s_axis_tvalid = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Output stream: random ready with short and long holds, holds across plane ends, and timed holds
  // ---------------------------------------------------------------------------------------------
  typedef enum int {AIM_OFF, AIM_FILL, AIM_WAIT, AIM_AFTER} aim_t;

  int out_beats = 0;
  int out_hold = 0;
  int out_keep = 1;
  int plane_holds = 0;
  int fifo_writes = 0;
  aim_t aim = AIM_OFF;
  int aim_plane = -1;
  longint aim_since = 0;
  int aimed_holds = 0;
  int aimed_quiet = 0;

  always begin : output_side
    int fill;
    @(posedge clk);
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      $display("OUT %0d %0d %h", out_beats, m_axis_tlast, m_axis_tdata);
      out_beats++;
      if (out_beats % BEATS_PLANE == BEATS_PLANE - out_keep) begin
        if (aim == AIM_OFF && $urandom_range(0, 99) < 40) begin
          out_hold = $urandom_range(100, 1500);
          plane_holds++;
        end
        out_keep = $urandom_range(1, 10);
      end
    end
    // A timed hold keeps the output FIFO at 4 entries, the most that raise no back-pressure, until
    // the next plane's results arrive, so that back-pressure starts as close to a plane end as it can.
    if (dut.u_stream_out.beat_valid === 1'b1) begin
      if (fifo_writes % BEATS_PLANE == 0 && aim == AIM_OFF && out_hold == 0 && $urandom_range(0, 99) < 35) begin
        aim = AIM_FILL;
        aim_plane = fifo_writes / BEATS_PLANE;
        aimed_holds++;
      end
      fifo_writes++;
    end

    // decide ready for the next edge from the state after this one
    #(DRIVE_DELAY);
    fill = int'(dut.u_stream_out.fill);
    case (aim)
      AIM_FILL: begin
        // keep the fill at or below the quiet level until the plane has been written
        if (fifo_writes >= (aim_plane + 1) * BEATS_PLANE) begin
          aim = AIM_WAIT;
          aim_since = cycle;
          if (fill == FIFO_QUIET_FILL)
            aimed_quiet++;
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = fill >= FIFO_QUIET_FILL;
        end
      end
      AIM_WAIT: begin
        m_axis_tready = 1'b0;
        if (dut.backpressure === 1'b1 || cycle - aim_since > AIM_TIMEOUT) begin
          aim = AIM_AFTER;
          out_hold = $urandom_range(1, 200);
        end
      end
      AIM_AFTER: begin
        if (out_hold > 0) begin
          out_hold--;
          m_axis_tready = 1'b0;
        end else begin
          aim = AIM_OFF;
          m_axis_tready = 1'b1;
        end
      end
      default: begin
        if (out_hold > 0) begin
          out_hold--;
          m_axis_tready = 1'b0;
        end else begin
          int draw;
          draw = $urandom_range(0, 9999);
          if (draw < 4)
            out_hold = $urandom_range(300, 2500);
          else if (draw < 150)
            out_hold = $urandom_range(4, 60);
          m_axis_tready = draw >= 2500;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // Register changes per edge, read at the falling edge after it
  // ---------------------------------------------------------------------------------------------
  bit changed [TILES][REGISTERS];
  bit last_now [TILES][MAC_COLUMNS];
  bit last_before [TILES][MAC_COLUMNS];

  function automatic string register_name(input int register);
    string names [TILE_REGISTERS];
    string column_names [COLUMN_REGISTERS];
    names[0] = "charge_op";
    names[1] = "tag";
    names[2] = "charge_word";
    names[3] = "coef";
    names[4] = "staging";
    for (int position = 0; position < POSITIONS; position++)
      names[5 + position] = $sformatf("position%0d", position);
    column_names = '{"coef", "tag_coef", "partial_high", "partial_low", "tag_partial", "product", "tag_product",
                     "acc", "result"};
    if (register < TILE_REGISTERS)
      return names[register];
    return $sformatf("column%0d.%s", (register - TILE_REGISTERS) / COLUMN_REGISTERS,
                     column_names[(register - TILE_REGISTERS) % COLUMN_REGISTERS]);
  endfunction

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [63:0] previous [TILE_REGISTERS];

    always @(negedge clk) begin
      logic [63:0] now [TILE_REGISTERS];
      now[0] = 64'(dut.g_tile[t].u_tile.charge_op);
      now[1] = 64'(dut.g_tile[t].u_tile.tag);
      now[2] = 64'(dut.g_tile[t].u_tile.charge_word);
      now[3] = 64'(dut.g_tile[t].u_tile.coef);
      now[4] = 64'(dut.g_tile[t].u_tile.u_charge_shift.staging);
      now[5] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[0].value);
      now[6] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[1].value);
      now[7] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[2].value);
      now[8] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[3].value);
      now[9] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[4].value);
      now[10] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[5].value);
      now[11] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[6].value);
      now[12] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[7].value);
      now[13] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[8].value);
      now[14] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[9].value);
      now[15] = 64'(dut.g_tile[t].u_tile.u_charge_shift.g_position[10].value);
      for (int register = 0; register < TILE_REGISTERS; register++)
        changed[t][register] = now[register] !== previous[register];
      previous = now;
    end

    for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_column
      logic [63:0] previous_column [COLUMN_REGISTERS];

      always @(negedge clk) begin
        logic [63:0] now [COLUMN_REGISTERS];
        now[0] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.coef);
        now[1] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.tag_coef);
        now[2] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.partial_high);
        now[3] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.partial_low);
        now[4] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.tag_partial);
        now[5] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.product);
        now[6] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.tag_product);
        now[7] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.acc);
        now[8] = 64'(dut.g_tile[t].u_tile.g_column[c].u_column.result);
        for (int register = 0; register < COLUMN_REGISTERS; register++)
          changed[t][TILE_REGISTERS + COLUMN_REGISTERS * c + register] = now[register] !== previous_column[register];
        previous_column = now;

        // a last tag at the accumulator output is due in the result register at the next edge
        last_before[t][c] = last_now[t][c];
        last_now[t][c] = dut.g_tile[t].u_tile.g_column[c].u_column.tag_product[0] === 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stall events: from the edge that sets the stall register (E0) to the edge that clears it
  // (E0 + length), a register that changes at edge E0 + j has a freeze latency of at least j + 1
  // ---------------------------------------------------------------------------------------------
  bit measuring = 1'b0;
  bit stall_now = 1'b0;
  bit stall_previous = 1'b0;
  bit backpressure_previous = 1'b0;
  bit missing_previous = 1'b0;
  longint source_cycles [SOURCES];
  longint last_product_edge = -1;

  bit in_event = 1'b0;
  int event_count = 0;
  longint event_start;
  bit event_source [SOURCES];
  int event_latency [TILES][REGISTERS];
  bit event_active [TILES][REGISTERS];
  int event_loaded;
  int event_held;

  int worst [SOURCES][TILES][REGISTERS];
  int active [SOURCES][TILES][REGISTERS];

  function automatic void start_event(input longint edge_number);
    in_event = 1'b1;
    event_start = edge_number;
    event_source[BACKPRESSURE] = backpressure_previous;
    event_source[STARVATION] = missing_previous;
    event_loaded = 0;
    event_held = 0;
    for (int t = 0; t < TILES; t++)
      for (int register = 0; register < REGISTERS; register++) begin
        event_latency[t][register] = 0;
        event_active[t][register] = 1'b0;
      end
  endfunction

  function automatic void close_event(input longint edge_number);
    string source;
    string latencies;
    string actives;
    int length;
    length = int'(edge_number - event_start);
    if (event_source[BACKPRESSURE] && event_source[STARVATION])
      source = "both";
    else if (event_source[BACKPRESSURE])
      source = "backpressure";
    else if (event_source[STARVATION])
      source = "starvation";
    else
      source = "none";
    latencies = "";
    actives = "";
    for (int t = 0; t < TILES; t++) begin
      int tile_worst;
      int tile_active;
      tile_worst = 0;
      tile_active = 0;
      for (int register = 0; register < REGISTERS; register++) begin
        if (event_latency[t][register] > tile_worst)
          tile_worst = event_latency[t][register];
        if (event_active[t][register])
          tile_active++;
        for (int s = 0; s < SOURCES; s++)
          if (event_source[s]) begin
            if (event_latency[t][register] > worst[s][t][register])
              worst[s][t][register] = event_latency[t][register];
            if (event_active[t][register])
              active[s][t][register]++;
          end
      end
      if (t > 0) begin
        latencies = {latencies, ","};
        actives = {actives, ","};
      end
      latencies = {latencies, $sformatf("%0d", tile_worst)};
      actives = {actives, $sformatf("%0d", tile_active)};
    end
    $display("EVENT %0d source %s start %0d length %0d since_product %0d result_loaded %0d result_held %0d %s %s",
             event_count, source, event_start, length, (last_product_edge < 0) ? -1 : event_start - last_product_edge,
             event_loaded, event_held, {"latency ", latencies}, {"active ", actives});
    event_count++;
    in_event = 1'b0;
  endfunction

  always begin : measure
    longint edge_number;
    @(negedge clk);
    #(MEASURE_DELAY);
    edge_number = cycle;
    stall_now = dut.u_stall_ctrl.stall_reg === 1'b1;

    if (measuring) begin
      if (backpressure_previous)
        source_cycles[BACKPRESSURE]++;
      if (missing_previous)
        source_cycles[STARVATION]++;
      if (!in_event && stall_now && !stall_previous)
        start_event(edge_number);
      if (in_event) begin
        int j;
        j = int'(edge_number - event_start);
        for (int t = 0; t < TILES; t++) begin
          for (int register = 0; register < REGISTERS; register++)
            if (changed[t][register]) begin
              event_latency[t][register] = j + 1;
              if (j >= 1)
                event_active[t][register] = 1'b1;
            end
          for (int c = 0; c < MAC_COLUMNS; c++) begin
            if (changed[t][TILE_REGISTERS + COLUMN_REGISTERS * c + RESULT_REGISTER])
              event_loaded++;
            else if (last_before[t][c] && j >= 1)
              event_held++;
          end
        end
        if (!stall_now)
          close_event(edge_number);
      end
    end

    // plane ends as seen in tile 0 column 0
    if (last_before[0][0] && changed[0][TILE_REGISTERS + RESULT_REGISTER]) begin
      last_product_edge = edge_number;
      if (measuring)
        $display("PRODUCT %0d", edge_number);
    end

    stall_previous = stall_now;
    backpressure_previous = dut.backpressure === 1'b1;
    missing_previous = dut.missing_brick === 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // Input stall count: cycles of the missing-brick source while a brick is in transit at the port,
  // from the edge after a brick's first beat to the edge of its beat with tlast
  // ---------------------------------------------------------------------------------------------
  bit in_transit = 1'b0;
  longint input_stall_cycles = 0;
  longint input_transits = 0;
  int pause_brick = -1;
  bit pause_read = 1'b0;

  // missing_previous holds the source in the cycle that ends at this edge
  always @(posedge clk) begin : input_stall_count
    if (in_transit && missing_previous)
      input_stall_cycles++;
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (!in_transit && !s_axis_tlast)
        input_transits++;
      in_transit = !s_axis_tlast;
    end
    if (!rst_n) begin
      in_transit = 1'b0;
      input_stall_cycles = 0;
      input_transits = 0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Top's guarantees at the pins of every tile, read at the falling edge before the rising edge
  // that takes them, which is edge cycle + 1
  // ---------------------------------------------------------------------------------------------
  localparam int RESET_EDGES_MIN = 8;
  localparam int FAILS_SHOWN = 5;
  localparam logic [1:0] OP_STAGE = 2'd1;
  localparam logic [1:0] OP_HEAD = 2'd2;

  // A drain read must stay out of the cycles in which its column's next last product waits at the
  // accumulator, and out of the cycle after, which is checked directly because a freeze can hold
  // the product there for any number of cycles. The drain reads a plane by 67 unheld cycles after
  // its last product, the next one comes 729 unstalled cycles later and every held cycle is also
  // stalled, so the gap should never fall below 662 cycles. The floor asserted is a plane's 64
  // drain cycles, which leaves room for a change of schedule.
  localparam int DRAIN_GAP_MIN = 64;

  int resets_checked [TILES] = '{default: 0};
  int shortest_reset [TILES] = '{default: 0};
  int quiet_checked [TILES] = '{default: 0};
  int held_checked [TILES] = '{default: 0};
  int frozen_checked [TILES] = '{default: 0};
  int planes_checked [TILES] = '{default: 0};
  int planes_cut [TILES] = '{default: 0};
  int slots_checked [TILES] = '{default: 0};
  int empty_slots [TILES] = '{default: 0};
  int heads_checked [TILES] = '{default: 0};
  int stages_checked [TILES] = '{default: 0};
  int reads_checked [TILES] = '{default: 0};
  int gaps_checked [TILES] = '{default: 0};
  longint smallest_gap [TILES] = '{default: -1};
  int guarantee_failures [TILES] = '{default: 0};

  function automatic void guarantee_fail(input int tile, input longint edge_number, input string text);
    guarantee_failures[tile]++;
    if (guarantee_failures[tile] <= FAILS_SHOWN)
      $display("GUARANTEE FAIL tile %0d edge %0d %s", tile, edge_number, text);
  endfunction

  for (genvar t = 0; t < TILES; t++) begin : g_guarantee
    logic [MAC_COLUMNS-1:0] finish;
    logic [MAC_COLUMNS-1:0] last_waiting;

    for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_column
      assign finish[c] = dut.g_tile[t].u_tile.g_column[c].u_column.finish;
      assign last_waiting[c] = dut.g_tile[t].u_tile.g_column[c].u_column.tag_product[0];
    end

    int low_edges = 0;
    bit sampled = 1'b0;
    bit pin_before = 1'b1;
    bit load_before = 1'b0;
    logic [2:0] tag_before = '0;
    logic [1:0] op_before = '0;
    bit plane_open = 1'b0;
    logic [1:0] op_loaded = '0;
    logic [MAC_COLUMNS-1:0] waiting_before = '0;
    longint read_edge [MAC_COLUMNS] = '{default: -1};

    always @(negedge clk) begin
      longint edge_number;
      bit pin;
      bit stall;
      bit hold;
      bit load;
      logic [2:0] tag;
      logic [1:0] op;
      edge_number = cycle + 1;
      pin = dut.g_tile[t].u_tile.rst_n === 1'b1;
      stall = dut.g_tile[t].u_tile.feed_stall !== 1'b0;
      hold = dut.g_tile[t].u_tile.feed_hold !== 1'b0;
      tag = dut.g_tile[t].u_tile.feed_tag;
      op = dut.g_tile[t].u_tile.feed_charge_op;
      load = dut.g_tile[t].u_tile.front_enable === 1'b1;

      // reset length, checked at the first edge that takes rst_n high
      if (!pin) begin
        low_edges++;
      end else if (low_edges > 0) begin
        assert (low_edges >= RESET_EDGES_MIN)
          resets_checked[t]++;
        else
          guarantee_fail(t, edge_number, $sformatf("reset: rst_n low for %0d edges, at least %0d required", low_edges,
                                                   RESET_EDGES_MIN));
        if (shortest_reset[t] == 0 || low_edges < shortest_reset[t])
          shortest_reset[t] = low_edges;
        low_edges = 0;
      end

      // feeds cleared while rst_n is low and in the cycle after
      if (!pin || !pin_before) begin
        assert (!stall && !hold && tag === 3'b000 && op === 2'b00)
          quiet_checked[t]++;
        else
          guarantee_fail(t, edge_number,
                         $sformatf("quiet: stall %b hold %b tag %b op %0d with rst_n %b, %b the edge before", stall,
                                   hold, tag, op, pin, pin_before));
      end

      // hold only with stall
      if (hold) begin
        assert (stall)
          held_checked[t]++;
        else
          guarantee_fail(t, edge_number, "hold: feed_hold set without feed_stall");
      end

      // tag and op kept over every edge that loads no operand register, except where a reset starts or ends
      if (sampled && pin_before && pin && !load_before) begin
        assert (tag === tag_before && op === op_before)
          frozen_checked[t]++;
        else
          guarantee_fail(t, edge_number - 1,
                         $sformatf("freeze: tag %b to %b, op %0d to %0d at an edge that loads no operand register",
                                   tag_before, tag, op_before, op));
      end

      // planes and heads, over the values that the operand registers load
      if (!pin) begin
        if (plane_open)
          planes_cut[t]++;
        plane_open = 1'b0;
        op_loaded = '0;
      end else if (load) begin
        if (plane_open) begin
          assert (tag[2] === 1'b1 && tag[1] === 1'b0)
            slots_checked[t]++;
          else
            guarantee_fail(t, edge_number,
                           $sformatf("plane: tag %b inside a plane, valid without first required", tag));
          if (tag[0]) begin
            planes_checked[t]++;
            plane_open = 1'b0;
          end
        end else begin
          assert (tag === 3'b000 || tag[2:1] === 2'b11) begin
            if (tag[2])
              slots_checked[t]++;
            else
              empty_slots[t]++;
          end else
            guarantee_fail(t, edge_number,
                           $sformatf("plane: tag %b outside a plane, empty or first required", tag));
          if (tag[2] && tag[1]) begin
            if (tag[0])
              planes_checked[t]++;
            else
              plane_open = 1'b1;
          end
        end

        if (op === OP_HEAD) begin
          assert (op_loaded === OP_STAGE)
            heads_checked[t]++;
          else
            guarantee_fail(t, edge_number, $sformatf("head: op 2 after op %0d, op 1 required", op_loaded));
        end
        if (op_loaded === OP_STAGE) begin
          assert (op === OP_HEAD)
            stages_checked[t]++;
          else
            guarantee_fail(t, edge_number, $sformatf("head: op %0d after op 1, op 2 required", op));
        end
        op_loaded = op;
      end

      // drain reads against the next last product of the same column
      for (int c = 0; c < MAC_COLUMNS; c++) begin
        if (!pin)
          read_edge[c] = -1;
        if (dut.g_tile[t].u_tile.readout_enable === 1'b1 && dut.g_tile[t].u_tile.res_sel === 3'(c) &&
            dut.u_drain.read_captured[t] === 1'b1) begin
          assert (!last_waiting[c] && !waiting_before[c])
            reads_checked[t]++;
          else
            guarantee_fail(t, edge_number,
                           $sformatf("drain: column %0d read while its last product is at the accumulator", c));
          read_edge[c] = edge_number;
        end
        if (finish[c] && read_edge[c] >= 0) begin
          longint gap;
          gap = edge_number - read_edge[c];
          assert (gap >= DRAIN_GAP_MIN)
            gaps_checked[t]++;
          else
            guarantee_fail(t, edge_number,
                           $sformatf("drain: column %0d read %0d cycles before its next last product, %0d required", c,
                                     gap, DRAIN_GAP_MIN));
          if (smallest_gap[t] < 0 || gap < smallest_gap[t])
            smallest_gap[t] = gap;
          read_edge[c] = -1;
        end
      end

      sampled = 1'b1;
      pin_before = pin;
      load_before = load;
      tag_before = tag;
      op_before = op;
      waiting_before = last_waiting;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Core reset in mid-traffic: every brick not fully out is lost and is sent again from its first
  // beat, so the output count goes back to the start of that brick
  // ---------------------------------------------------------------------------------------------
  int core_reset_beat = -1;

  task automatic core_reset();
    int resume;
    bit tags_in_flight;
    bit frozen;
    @(negedge clk);
    #(MEASURE_DELAY + CTRL_DELAY);
    measuring = 1'b0;
    if (in_event)
      close_event(cycle);
    tags_in_flight = dut.g_tile[0].u_tile.tag != '0 || dut.g_tile[0].u_tile.g_column[0].u_column.tag_coef != '0 ||
                     dut.g_tile[0].u_tile.g_column[0].u_column.tag_partial != '0 ||
                     dut.g_tile[0].u_tile.g_column[0].u_column.tag_product != '0;
    frozen = dut.g_tile[0].u_tile.front_enable === 1'b0;
    in_enable = 1'b0;
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CTRL_DELAY);

    // the output side counts its beats at the rising edge, so nothing moves here
    resume = out_beats / BEATS_OUT;
    $display("RESET core cycle %0d out_beats %0d resume %0d tags_in_flight %0d frozen %0d", cycle, out_beats, resume,
             tags_in_flight, frozen);
    out_beats = resume * BEATS_OUT;
    fifo_writes = out_beats;
    aim = AIM_OFF;
    out_hold = 0;
    in_next = resume * BEATS_IN;
    in_gap = 0;
    late_active = 1'b0;
    for (int s = 0; s < SOURCES; s++)
      source_cycles[s] = 0;
    rst_n = 1'b1;
    tick(8);
    measuring = 1'b1;
    axil_write(ADDR_SHIFT, case_info[1], 4'hF);
    in_enable = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // One forced violation of a guarantee (+break=hold, reset, tag, op, freeze or drain) for the
  // check's own failing run. We force the top's register that drives the pins, so the tiles take
  // the bad value as well as the checks.
  // ---------------------------------------------------------------------------------------------
  task automatic after_check();
    @(negedge clk);
    #(MEASURE_DELAY + CTRL_DELAY);
  endtask

  initial begin : break_guarantee
    string name;
    bit frozen_before;
    logic [2:0] tag_kept;
    if ($value$plusargs("break=%s", name)) begin
      while (!measuring || out_beats < BEATS_OUT / 2)
        tick();

      // A register released between the falling-edge check and the rising edge keeps the forced
      // value through that edge and loads normally from then on, so each force lasts whole edges.
      case (name)
        "hold": begin
          while (dut.u_drain.reading !== 1'b0 || dut.stall_reg !== 1'b0 || dut.backpressure !== 1'b0)
            tick();
          force dut.u_stall_ctrl.hold_reg = 1'b1;
          $display("BREAK hold tile 0-7 edge %0d", cycle + 1);
          after_check();
          release dut.u_stall_ctrl.hold_reg;
        end
        "reset": begin
          force dut.tile_rst_n[5] = 1'b0;
          $display("BREAK reset tile 5 edge %0d", cycle + 1);
          tick(2);
          after_check();
          release dut.tile_rst_n[5];
        end
        "tag": begin
          while (dut.u_sequencer.g_coef[7].tag !== 3'b100 || dut.g_tile[7].u_tile.front_enable !== 1'b1 ||
                 dut.u_sequencer.enable !== 1'b1)
            tick();
          force dut.u_sequencer.g_coef[7].tag = 3'b000;
          $display("BREAK tag tile 7 edge %0d", cycle + 1);
          after_check();
          release dut.u_sequencer.g_coef[7].tag;
        end
        "op": begin
          while (dut.u_bank_read.feed_charge_op[2] !== 2'd0 || dut.g_tile[2].u_tile.front_enable !== 1'b1 ||
                 dut.u_bank_read.freeze !== 1'b0 || g_guarantee[2].op_loaded === OP_STAGE)
            tick();
          force dut.u_bank_read.feed_charge_op[2] = OP_HEAD;
          $display("BREAK op tile 2 edge %0d", cycle + 1);
          after_check();
          release dut.u_bank_read.feed_charge_op[2];
        end
        "freeze": begin
          // the freeze must outlast the forced change and its undoing
          frozen_before = 1'b0;
          while (!frozen_before || dut.g_tile[4].u_tile.front_enable !== 1'b0 || dut.stall_reg !== 1'b1) begin
            frozen_before = dut.g_tile[4].u_tile.front_enable === 1'b0;
            tick();
          end
          tag_kept = dut.u_sequencer.g_coef[4].tag;
          force dut.u_sequencer.g_coef[4].tag = ~tag_kept;
          $display("BREAK freeze tile 4 edge %0d", cycle + 1);
          tick();
          force dut.u_sequencer.g_coef[4].tag = tag_kept;
          after_check();
          release dut.u_sequencer.g_coef[4].tag;
        end
        "drain": begin
          while (g_guarantee[0].last_waiting[0] !== 1'b1 || dut.g_tile[0].u_tile.res_sel !== 3'd0 ||
                 dut.g_tile[0].u_tile.readout_enable !== 1'b1)
            tick();
          force dut.u_drain.read_captured[0] = 1'b1;
          $display("BREAK drain tile 0 edge %0d", cycle + 1);
          after_check();
          release dut.u_drain.read_captured[0];
        end
        default: begin
          $display("RUN FAIL unknown +break=%s", name);
          $finish;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Clock gates that save power: each gated clock must rise at exactly the edges whose enable was
  // high, read at the falling edge before. Gates 0 to 10 are the memories' (enable ce), gates 11
  // to 18 the bank read registers' of tiles 0 to 7 (enable an unfrozen charge op).
  // ---------------------------------------------------------------------------------------------
  localparam int MEMORIES = 11;
  localparam int GATES = MEMORIES + TILES;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clock;
  int gate_rises [GATES] = '{default: 0};
  int gate_rises_seen [GATES] = '{default: 0};
  int gate_edges_on [GATES] = '{default: 0};
  int gate_edges_off [GATES] = '{default: 0};
  int gate_failures [GATES] = '{default: 0};
  logic [GATES-1:0] enable_before = '0;
  bit gates_sampled = 1'b0;

  for (genvar b = 0; b < TILES; b++) begin : g_bank_gate
    assign gate_enable[b] = dut.u_charge_bank.g_bank[b].u_sram.ce;
    assign gated_clock[b] = dut.u_charge_bank.g_bank[b].u_sram.u_macro.clk;
  end
  for (genvar h = 0; h < 2; h++) begin : g_potential_gate
    assign gate_enable[TILES + h] = dut.u_potential.g_memory[h].u_memory.ce;
    assign gated_clock[TILES + h] = dut.u_potential.g_memory[h].u_memory.u_macro.clk;
  end
  assign gate_enable[MEMORIES - 1] = dut.u_sequencer.u_kernel.ce;
  assign gated_clock[MEMORIES - 1] = dut.u_sequencer.u_kernel.u_macro.clk;
  for (genvar t = 0; t < TILES; t++) begin : g_feed_gate
    assign gate_enable[MEMORIES + t] = dut.u_bank_read.freeze === 1'b0 && dut.u_bank_read.output_op !== 2'd0;
    assign gated_clock[MEMORIES + t] = dut.u_bank_read.g_tile[t].charge_clk;
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate_count
    always @(posedge gated_clock[g])
      gate_rises[g]++;
  end

  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      if (gates_sampled) begin
        assert (gate_rises[g] - gate_rises_seen[g] == int'(enable_before[g])) begin
          if (enable_before[g])
            gate_edges_on[g]++;
          else
            gate_edges_off[g]++;
        end else begin
          gate_failures[g]++;
          if (gate_failures[g] <= FAILS_SHOWN)
            $display("GATE FAIL %0d edge %0d enable %b rises %0d", g, cycle, enable_before[g],
                     gate_rises[g] - gate_rises_seen[g]);
        end
      end
      gate_rises_seen[g] = gate_rises[g];
      enable_before[g] = gate_enable[g] === 1'b1;
    end
    gates_sampled = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // Memory outputs between accesses (+volatile_memories). The memory model inverts its output at
  // every clock edge without ce, so that a consumer relying on the output being kept fails. Behind
  // the memory clock gates the model sees no such edge, and the wrappers' hold registers would go
  // untested. With this option every wrapper sees the macro's word inverted after each
  // free-running edge without ce since the last access, as the model gave it ungated. The bench
  // counts, for each memory, the falling edges at which the wrapper shows its hold register while
  // the macro output is inverted. +no_memory_hold forces the kernel and potential wrappers to show
  // the macro output in every cycle, as if they had no hold register.
  // ---------------------------------------------------------------------------------------------
  logic [MEMORIES-1:0] output_flip = '0;
  logic [MEMORIES-1:0] wrapper_held;
  int held_inverted [MEMORIES] = '{default: 0};
  bit volatile_memories;
  bit no_memory_hold;

  initial begin
    volatile_memories = $test$plusargs("volatile_memories");
    no_memory_hold = $test$plusargs("no_memory_hold");
    if (volatile_memories)
      $display("VOLATILE memory outputs inverted at edges without ce");
    if (no_memory_hold) begin
      force dut.u_sequencer.u_kernel.held = 1'b0;
      force dut.u_potential.g_memory[0].u_memory.held = 1'b0;
      force dut.u_potential.g_memory[1].u_memory.held = 1'b0;
      $display("BREAK memory_hold tile - edge 0");
    end
  end

  always @(posedge clk)
    for (int m = 0; m < MEMORIES; m++)
      output_flip[m] <= gate_enable[m] === 1'b1 ? 1'b0 : ~output_flip[m];

  for (genvar b = 0; b < TILES; b++) begin : g_bank_volatile
    // The simulator joins the nets of a port, so the macro output cannot be forced apart from the
    // model; the wrapper's output is forced instead, to what the wrapper shows with the inverted
    // word. The simulator takes a forced expression's value when the force runs, so it is forced
    // again at every change of its operands.
    wire        held_now  = dut.u_charge_bank.g_bank[b].u_sram.held;
    wire [63:0] held_word = dut.u_charge_bank.g_bank[b].u_sram.held_data;
    wire [63:0] word      = dut.u_charge_bank.g_bank[b].u_sram.u_macro.rd_out;
    assign wrapper_held[b] = held_now;
    always @(held_now or held_word or word or output_flip[b])
      if (volatile_memories)
        force dut.u_charge_bank.g_bank[b].u_sram.rdata = held_now ? held_word : (word ^ {64{output_flip[b]}});
  end
  for (genvar h = 0; h < 2; h++) begin : g_potential_volatile
    wire        held_now  = dut.u_potential.g_memory[h].u_memory.held;
    wire [63:0] held_word = dut.u_potential.g_memory[h].u_memory.held_data;
    wire [63:0] word      = dut.u_potential.g_memory[h].u_memory.u_macro.rd_out;
    assign wrapper_held[TILES + h] = held_now;
    always @(held_now or held_word or word or output_flip[TILES + h])
      if (volatile_memories)
        force dut.u_potential.g_memory[h].u_memory.rdata = held_now ? held_word : (word ^ {64{output_flip[TILES + h]}});
  end
  if (1) begin : g_kernel_volatile
    wire        held_now  = dut.u_sequencer.u_kernel.held;
    wire [63:0] held_word = dut.u_sequencer.u_kernel.held_data;
    wire [63:0] word      = dut.u_sequencer.u_kernel.u_macro.rd_out;
    assign wrapper_held[MEMORIES - 1] = held_now;
    always @(held_now or held_word or word or output_flip[MEMORIES - 1])
      if (volatile_memories)
        force dut.u_sequencer.u_kernel.rdata = held_now ? held_word : (word ^ {64{output_flip[MEMORIES - 1]}});
  end

  always @(negedge clk)
    if (measuring)
      for (int m = 0; m < MEMORIES; m++)
        if (wrapper_held[m] === 1'b1 && output_flip[m] === 1'b1)
          held_inverted[m]++;

  // ---------------------------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------------------------
  initial begin
    string folder;
    logic [31:0] value;
    int writes;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", folder)) begin
      $display("RUN FAIL no +case= folder");
      $finish;
    end
    if ($value$plusargs("watchdog=%d", watchdog_cycles))
      ;

    case_info[0] = '0;
    $readmemh({folder, "/info.hex"}, case_info);
    $readmemh({folder, "/kernel.hex"}, case_kernel);
    $readmemh({folder, "/in.hex"}, case_in);
    bricks = int'(case_info[0]);
    if (bricks < 2 || bricks > MAX_BRICKS) begin
      $display("RUN FAIL %0d bricks in %s, 2 to %0d expected", bricks, folder, MAX_BRICKS);
      $finish;
    end
    for (int brick = 0; brick < bricks; brick++)
      levels_used[case_in[brick * BEATS_IN][129:128]] = 1'b1;
    for (int t = 0; t < TILES; t++)
      for (int register = 0; register < REGISTERS; register++)
        for (int s = 0; s < SOURCES; s++) begin
          worst[s][t][register] = 0;
          active[s][t][register] = 0;
        end
    for (int s = 0; s < SOURCES; s++)
      source_cycles[s] = 0;

    // late halves: about two bricks in three pause in their charges or their prefill, some until
    // the brick before has left; the last brick always does, so the engine starves mid-run
    for (int brick = 0; brick < MAX_BRICKS; brick++) begin
      late_beat[brick] = -1;
      late_cycles[brick] = 0;
      late_drained[brick] = 1'b0;
    end
    for (int brick = 1; brick < bricks; brick++)
      if (brick == bricks - 1 || $urandom_range(0, 2) != 0) begin
        int beat;
        if ($urandom_range(0, 1) == 0)
          beat = $urandom_range(0, BEATS_CHARGE - 1);
        else
          beat = $urandom_range(BEATS_CHARGE, BEATS_IN - 1);
        late_beat[brick] = brick * BEATS_IN + beat;
        late_cycles[brick] = $urandom_range(500, 6000);
        late_drained[brick] = (brick == bricks - 1) || ($urandom_range(0, 1) == 0);
      end
    if ($test$plusargs("core_reset"))
      core_reset_beat = $urandom_range(BEATS_OUT / 2, (bricks - 1) * BEATS_OUT);

    // one brick waits before its beat 0, with the brick before it loaded while its predecessor
    // computes, so that STALL_INPUT is read between transits with the engine busy or just idle
    pause_brick = $urandom_range(2, bricks - 2);
    late_beat[pause_brick] = pause_brick * BEATS_IN;
    late_cycles[pause_brick] = $urandom_range(500, 3000);
    late_drained[pause_brick] = 1'b0;
    late_beat[pause_brick - 1] = -1;
    $display("RUN START seed %0d bricks %0d levels %b", seed, bricks, levels_used);

    // resets at the minimum length, then the kernel lanes in use and the shifts
    repeat (RESET_CYCLES) @(posedge clk);
    #(CTRL_DELAY);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    tick(8);
    measuring = 1'b1;
    writes = 0;
    for (int word = 0; word < KERNEL_WORDS_USED; word++)
      for (int lane = 0; lane < 4; lane++)
        if (levels_used[lane]) begin
          axil_write(ADDR_KERNEL + 12'(16 * word + 4 * lane), {16'h0, case_kernel[word][16*lane +: 16]}, 4'b0011);
          writes++;
        end
    axil_write(ADDR_SHIFT, case_info[1], 4'hF);
    $display("RUN KERNEL writes %0d shift %h cycle %0d", writes, case_info[1], cycle);
    in_enable = 1'b1;

    while (out_beats < bricks * BEATS_OUT) begin
      tick();
      if (!pause_read && late_active && late_brick == pause_brick && !in_transit) begin
        longint counted;
        counted = input_stall_cycles;
        axil_read(ADDR_STALL_INPUT, value);
        $display("BETWEEN STALL_INPUT %0d counted %0d %0d open %0d brick %0d cycle %0d", value, counted,
                 input_stall_cycles, in_transit, pause_brick, cycle);
        pause_read = 1'b1;
      end
      if (core_reset_beat >= 0 && out_beats >= core_reset_beat) begin
        core_reset_beat = -1;
        tick($urandom_range(0, 728));
        // about half the resets wait for a stall, so that they meet frozen tiles
        if ($urandom_range(0, 1) == 1) begin
          for (int wait_cycles = 0; wait_cycles < AIM_TIMEOUT && dut.stall_reg !== 1'b1; wait_cycles++)
            tick();
          tick($urandom_range(3, 6));
        end
        core_reset();
      end
    end
    tick(50);
    measuring = 1'b0;
    if (in_event)
      close_event(cycle);

    axil_read(ADDR_BRICKS, value);
    $display("REGISTER BRICKS %0d", value);
    axil_read(ADDR_STALL_OUTPUT, value);
    $display("REGISTER STALL_OUTPUT %0d", value);
    axil_read(ADDR_STALL_INPUT, value);
    $display("REGISTER STALL_INPUT %0d", value);
    $display("COUNTED STALL_INPUT %0d transits %0d open %0d", input_stall_cycles, input_transits, in_transit);
    axil_read(ADDR_ERROR, value);
    $display("REGISTER ERROR %0d", value);
    axil_read(ADDR_SATURATED, value);
    $display("REGISTER SATURATED %0d", value);
    $display("SOURCE backpressure cycles %0d", source_cycles[BACKPRESSURE]);
    $display("SOURCE starvation cycles %0d", source_cycles[STARVATION]);
    $display("STIMULUS late_halves %0d plane_holds %0d aimed_holds %0d aimed_quiet %0d", late_halves, plane_holds,
             aimed_holds, aimed_quiet);
    for (int s = 0; s < SOURCES; s++) begin
      string source;
      if (s == BACKPRESSURE)
        source = "backpressure";
      else
        source = "starvation";
      for (int t = 0; t < TILES; t++)
        for (int register = 0; register < REGISTERS; register++)
          $display("FREEZE source %s tile %0d register %s latency %0d active %0d", source, t, register_name(register),
                   worst[s][t][register], active[s][t][register]);
    end
    for (int t = 0; t < TILES; t++) begin
      $write("GUARANTEE tile %0d resets %0d shortest %0d quiet %0d held %0d frozen %0d planes %0d cut %0d ", t,
             resets_checked[t], shortest_reset[t], quiet_checked[t], held_checked[t], frozen_checked[t],
             planes_checked[t], planes_cut[t]);
      $display("slots %0d empty %0d heads %0d stages %0d reads %0d gaps %0d smallest_gap %0d failures %0d",
               slots_checked[t], empty_slots[t], heads_checked[t], stages_checked[t], reads_checked[t],
               gaps_checked[t], smallest_gap[t], guarantee_failures[t]);
    end
    for (int g = 0; g < GATES; g++)
      $display("GATE %0d on %0d off %0d failures %0d", g, gate_edges_on[g], gate_edges_off[g], gate_failures[g]);
    for (int m = 0; m < MEMORIES; m++)
      $display("VOLATILE %0d held_inverted %0d", m, held_inverted[m]);
    $display("RUN END seed %0d bricks %0d beats %0d events %0d cycles %0d registers %0d", seed, bricks, out_beats,
             event_count, cycle, REGISTERS);
    $finish;
  end

endmodule
