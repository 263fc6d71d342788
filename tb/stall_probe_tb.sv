// Freeze and operand latency probe of gce_top, reported per tile register
module stall_probe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gce_pkg::*;

  localparam int BRICKS = 3;
  localparam int POSITIONS = 11;
  localparam int TILE_REGISTERS = 5 + POSITIONS;
  localparam int COLUMN_REGISTERS = 9;
  localparam int REGISTERS = TILE_REGISTERS + COLUMN_REGISTERS * MAC_COLUMNS;
  localparam int HISTORY = 64;
  localparam int WINDOW = 10;
  localparam int FORCED_CYCLES = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [2:0] s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic s_axil_aresetn = 1'b0;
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
    .s_axil_araddr  (12'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_phase   (s_axil_phase),
    .axil_phase     (axil_phase),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Clock, cycle count and stall history
  // ---------------------------------------------------------------------------------------------
  longint cycle = 0;
  bit measuring = 1'b0;
  int errors = 0;
  bit stall_history [HISTORY];

  initial begin
    forever begin
      #0.445;
      cycle = cycle + 1;
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
    end
  end

  // stall register value after edge `cycle`, seen at the falling edge
  always @(negedge clk) begin
    stall_history[cycle % HISTORY] = (dut.u_stall_ctrl.stall_reg === 1'b1);
  end

  function automatic bit stall_between(input longint first, input longint last);
    for (longint edge_number = first; edge_number <= last; edge_number++)
      if (stall_history[edge_number % HISTORY])
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Freeze latency: a register that changes at an edge preceded by `run` edges with the stall
  // register set has a freeze latency of at least run + 1
  // ---------------------------------------------------------------------------------------------
  int freeze_latency [TILES][REGISTERS];
  int freeze_observed [TILES][REGISTERS];

  function automatic void record_change(input int tile, input int register, input int run);
    if (!measuring)
      return;
    if (run + 1 > freeze_latency[tile][register])
      freeze_latency[tile][register] = run + 1;
    if (run >= 1)
      freeze_observed[tile][register]++;
  endfunction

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

  // snapshots of the operand registers, double-buffered by cycle parity
  logic [CHARGE_W-1:0] charge_snapshot [2][TILES][POSITIONS];
  logic [COEF_W-1:0] coef_snapshot [2][TILES][MAC_COLUMNS];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [63:0] previous [TILE_REGISTERS];
    int run = 0;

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
        if (now[register] !== previous[register])
          record_change(t, register, run);
      previous = now;
      run = (dut.u_stall_ctrl.stall_reg === 1'b1) ? run + 1 : 0;
      for (int position = 0; position < POSITIONS; position++)
        charge_snapshot[cycle % 2][t][position] = CHARGE_W'(now[5 + position]);
    end

    for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_column
      logic [63:0] previous_column [COLUMN_REGISTERS];
      int column_run = 0;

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
          if (now[register] !== previous_column[register])
            record_change(t, TILE_REGISTERS + COLUMN_REGISTERS * c + register, column_run);
        previous_column = now;
        column_run = (dut.u_stall_ctrl.stall_reg === 1'b1) ? column_run + 1 : 0;
        coef_snapshot[cycle % 2][t][c] = dut.g_tile[t].u_tile.g_column[c].u_column.coef;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Operand latency: cycles from the edge at which a memory takes a read to the cycle in which
  // its data is at the multiplier inputs (load edge of the operand register plus one). A charge
  // word counts when its four lanes stand together in the charge shift register, and a
  // coefficient when every column holds it; a read whose data is already there is not counted.
  // ---------------------------------------------------------------------------------------------
  typedef struct packed {
    longint read_edge;
    logic [2:0] bank;
    logic [1:0] word;
    logic [63:0] data;
  } read_event_t;

  read_event_t charge_events[$];
  read_event_t coef_events[$];
  int charge_latency [TILES][4];
  int charge_earliest [TILES][4];
  int charge_samples [TILES][4];
  int coef_latency [TILES];
  int coef_earliest [TILES];
  int coef_samples [TILES];
  int coef_spread = 0;
  int lost_events = 0;

  for (genvar b = 0; b < TILES; b++) begin : g_bank
    longint last_read [256];
    bit pending = 1'b0;
    longint pending_edge;
    logic [7:0] pending_address;

    initial
      for (int address = 0; address < 256; address++)
        last_read[address] = -100;

    always @(negedge clk) begin
      if (pending)
        charge_events.push_back('{read_edge: pending_edge, bank: 3'(b), word: pending_address[1:0],
                                  data: dut.u_charge_bank.g_bank[b].u_sram.u_macro.rd_out});
      pending = 1'b0;
      if (dut.u_charge_bank.g_bank[b].u_sram.u_macro.ce_in === 1'b1 &&
          dut.u_charge_bank.g_bank[b].u_sram.u_macro.we_in === 1'b0) begin
        pending_address = dut.u_charge_bank.g_bank[b].u_sram.u_macro.addr_in;
        pending_edge = cycle + 1;
        pending = measuring && (pending_edge - last_read[pending_address] > 12);
        last_read[pending_address] = pending_edge;
      end
    end
  end

  longint kernel_last_read [128];
  bit kernel_pending = 1'b0;
  longint kernel_pending_edge;

  initial
    for (int address = 0; address < 128; address++)
      kernel_last_read[address] = -100;

  always @(negedge clk) begin
    logic [6:0] address;
    if (kernel_pending)
      coef_events.push_back('{read_edge: kernel_pending_edge, bank: '0, word: '0,
                              data: dut.u_sequencer.u_kernel.u_macro.rd_out});
    kernel_pending = 1'b0;
    if (dut.u_sequencer.u_kernel.u_macro.ce_in === 1'b1 && dut.u_sequencer.u_kernel.u_macro.we_in === 1'b0) begin
      address = dut.u_sequencer.u_kernel.u_macro.addr_in;
      kernel_pending_edge = cycle + 1;
      kernel_pending = measuring && address < 125 && (kernel_pending_edge - kernel_last_read[address] > 12);
      kernel_last_read[address] = kernel_pending_edge;
    end
  end

  function automatic int find_word(input int slot, input logic [63:0] data);
    for (int t = 0; t < TILES; t++)
      for (int position = 0; position + 3 < POSITIONS; position++)
        if ({charge_snapshot[slot][t][position + 3], charge_snapshot[slot][t][position + 2],
             charge_snapshot[slot][t][position + 1], charge_snapshot[slot][t][position]} === data)
          return t;
    return -1;
  endfunction

  // match events against the state after the previous edge
  always @(negedge clk) begin
    longint edge_number;
    int slot;
    edge_number = cycle - 1;
    slot = int'(edge_number % 2);

    // charges: the tile whose shift register first holds the whole word
    for (int index = charge_events.size() - 1; index >= 0; index--) begin
      read_event_t read;
      int t;
      read = charge_events[index];
      if (edge_number < read.read_edge)
        continue;
      t = find_word(slot, read.data);
      if (edge_number == read.read_edge) begin
        if (t >= 0)
          charge_events.delete(index);
        continue;
      end
      if (t >= 0) begin
        if (!stall_between(read.read_edge - 12, edge_number)) begin
          int latency;
          latency = int'(edge_number - read.read_edge) + 1;
          if (latency > charge_latency[t][read.word])
            charge_latency[t][read.word] = latency;
          if (latency < charge_earliest[t][read.word])
            charge_earliest[t][read.word] = latency;
          charge_samples[t][read.word]++;
        end
        charge_events.delete(index);
      end else if (edge_number - read.read_edge > WINDOW) begin
        if (!stall_between(read.read_edge - 12, edge_number))
          lost_events++;
        charge_events.delete(index);
      end
    end

    // coefficients: every column of every tile, level 0 lane
    for (int index = coef_events.size() - 1; index >= 0; index--) begin
      read_event_t read;
      int pending_columns;
      read = coef_events[index];
      if (edge_number < read.read_edge)
        continue;
      if (edge_number - read.read_edge > WINDOW) begin
        coef_events.delete(index);
        continue;
      end
      pending_columns = 0;
      for (int t = 0; t < TILES; t++)
        for (int c = 0; c < MAC_COLUMNS; c++)
          if (coef_snapshot[slot][t][c] !== read.data[15:0])
            pending_columns++;
      if (edge_number == read.read_edge) begin
        if (pending_columns == 0)
          coef_events.delete(index);
        continue;
      end
      if (pending_columns == 0 && !stall_between(read.read_edge - 12, edge_number)) begin
        int latency;
        latency = int'(edge_number - read.read_edge) + 1;
        for (int t = 0; t < TILES; t++) begin
          if (latency > coef_latency[t])
            coef_latency[t] = latency;
          if (latency < coef_earliest[t])
            coef_earliest[t] = latency;
          coef_samples[t]++;
        end
        coef_events.delete(index);
      end else if (pending_columns == 0) begin
        coef_events.delete(index);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus: unique charges and coefficients, random back-pressure, a late brick, and forced
  // stalls placed around the last product of a plane so the result registers are measured too
  // ---------------------------------------------------------------------------------------------
  logic [131:0] beats[$];
  int forced_events = 0;
  bit forcing = 1'b0;

  function automatic logic [15:0] charge_value(input int brick, input int x, input int y, input int z);
    return 16'(1 + x + 16 * y + 256 * z) ^ 16'(brick << 12);
  endfunction

  task automatic queue_brick(input int brick);
    for (int z = 0; z < 16; z++)
      for (int y = 0; y < 16; y++)
        for (int h = 0; h < 2; h++) begin
          logic [127:0] data;
          for (int lane = 0; lane < 8; lane++)
            data[16*lane +: 16] = charge_value(brick, 8*h + lane, y, z);
          beats.push_back({1'b0, 3'b000, data});
        end
    for (int beat = 0; beat < 128; beat++)
      beats.push_back({(beat == 127), 3'b100, 128'(beat)});
  endtask

  always begin : input_driver
    @(posedge clk);
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      void'(beats.pop_front());
    #0.1;
    if (beats.size() > 0)
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = beats[0];
    s_axis_tvalid = beats.size() > 0;
  end

  always begin : output_ready
    int hold;
    @(posedge clk);
    #0.1;
    if (hold > 0) begin
      hold--;
      m_axis_tready = 1'b0;
    end else if ($urandom_range(0, 999) < 3) begin
      hold = $urandom_range(100, 400);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = $urandom_range(0, 3) != 0;
    end
  end

  // the last tag of a plane enters tile 0 at feed_tag; the result register would load four
  // edges after the tile input register takes it
  always begin : forced_stall
    @(posedge clk);
    if (measuring && !forcing && dut.feed_tag[0][0] === 1'b1 && !stall_between(cycle - 8, cycle - 1)) begin
      int lead;
      lead = 4 - forced_events % 4;
      forcing = 1'b1;
      forced_events++;
      repeat (4 - lead) @(posedge clk);
      #0.05;
      force dut.u_stall_ctrl.stall_reg = 1'b1;
      repeat (FORCED_CYCLES) @(posedge clk);
      #0.05;
      release dut.u_stall_ctrl.stall_reg;
      repeat (40) @(posedge clk);
      forcing = 1'b0;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int t = 0; t < TILES; t++) begin
      coef_latency[t] = 0;
      coef_earliest[t] = 1000;
      coef_samples[t] = 0;
      for (int word = 0; word < 4; word++) begin
        charge_latency[t][word] = 0;
        charge_earliest[t][word] = 1000;
        charge_samples[t][word] = 0;
      end
      for (int register = 0; register < REGISTERS; register++) begin
        freeze_latency[t][register] = 0;
        freeze_observed[t][register] = 0;
      end
    end

    // kernel preloaded with a distinct coefficient per word in every lane
    for (int word = 0; word < 128; word++)
      for (int lane = 0; lane < 4; lane++)
        dut.u_sequencer.u_kernel.u_macro.mem[word][16*lane +: 16] = 16'(16'h4000 + 16'h0400 * lane + 3 * word + 1);

    queue_brick(0);
    queue_brick(1);
    repeat (8) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (20) @(posedge clk);
    measuring = 1'b1;

    // the last brick arrives late, so the engine also waits for input
    while (cycle < 15000)
      @(posedge clk);
    queue_brick(BRICKS - 1);
    while (beats.size() > 0 && cycle < 60000)
      @(posedge clk);
    repeat (7000) @(posedge clk);
    measuring = 1'b0;
    @(posedge clk);

    $display("PROBE FORCED %0d LOST %0d", forced_events, lost_events);
    for (int t = 0; t < TILES; t++)
      for (int register = 0; register < REGISTERS; register++)
        $display("FREEZE tile %0d register %s latency %0d observed %0d", t, register_name(register),
                 freeze_latency[t][register], freeze_observed[t][register]);
    for (int t = 0; t < TILES; t++) begin
      $display("OPERAND tile %0d coefficient latency %0d earliest %0d samples %0d", t, coef_latency[t],
               coef_earliest[t], coef_samples[t]);
      for (int word = 0; word < 4; word++)
        $display("OPERAND tile %0d charge word %0d latency %0d earliest %0d samples %0d", t, word,
                 charge_latency[t][word], charge_earliest[t][word], charge_samples[t][word]);
    end
    $display("PROBE END tiles %0d registers %0d", TILES, REGISTERS);
    $finish;
  end

endmodule
