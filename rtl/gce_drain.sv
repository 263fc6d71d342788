// Result drain from the tiles to the potential unit
//
// After each plane we read the 64 result registers one per cycle, row by row (tile 0 to 7) and
// column by column, by driving each tile's result select. The plane's level shift is taken from
// SHIFT at the edge at which its results load, the edge at which STATUS[0] falls after a brick's
// last plane, so a SHIFT write that the host makes once STATUS[0] reads 0 reaches only later
// planes. The 44-bit results come back over one
// bus along the spine, with one registered 3:1 stage per tile column, from the east end to the
// west end. Every register here freezes only for output back-pressure, with the tiles' readout
// freeze latency, so the drain moves in step with the tiles' result readout.
module gce_drain
  import gce_pkg::TILES;
  import gce_pkg::ACC_W;
  import gce_pkg::MAC_COLUMNS;
  import gce_pkg::SHIFT_W;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            stall_reg,
  input  logic                            hold_reg,

  input  logic                            plane_ready,
  input  logic [2:0]                      plane_z,
  input  logic                            plane_half,
  input  logic [1:0]                      plane_level,
  input  logic [4*SHIFT_W-1:0]            shift,

  output logic [TILES-1:0][2:0]           feed_res_sel,
  input  logic [TILES-1:0][ACC_W-1:0]     res_data,

  output logic                            result_valid,
  output logic [ACC_W-1:0]                result_data,
  output logic [2:0]                      result_z,
  output logic                            result_half,
  output logic [SHIFT_W-1:0]              result_shift
);

  // Column c of the floorplan holds tiles 2c and 2c+1
  localparam int COLUMNS = TILES / 2;

  // Stall and hold, two stages like the tiles
  logic                 stall_stage1;
  logic                 stall_stage2;
  logic                 hold_stage1;
  logic                 hold_control;
  logic [COLUMNS-1:0]   hold_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_stage1 <= 1'b0;
      stall_stage2 <= 1'b0;
      hold_stage1  <= 1'b0;
      hold_control <= 1'b0;
      hold_column  <= '0;
    end else begin
      stall_stage1 <= stall_reg;
      stall_stage2 <= stall_stage1;
      hold_stage1  <= hold_reg;
      hold_control <= hold_stage1;
      hold_column  <= {COLUMNS{hold_stage1}};
    end
  end

  // Plane start
  // plane_ready holds while the compute side is frozen, so it counts only in a cycle whose
  // closing edge loads the compute registers.
  logic plane_start;

  assign plane_start = plane_ready && !stall_stage2;

  // Read counter and plane context
  logic       reading;
  logic [2:0] read_x;
  logic [2:0] read_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_x       <= '0;
      read_y       <= '0;
      result_z     <= '0;
      result_half  <= 1'b0;
      result_shift <= '0;
    end else if (plane_start) begin
      reading      <= 1'b1;
      read_x       <= '0;
      read_y       <= '0;
      result_z     <= plane_z;
      result_half  <= plane_half;
      result_shift <= shift[SHIFT_W*plane_level +: SHIFT_W];
    end else if (reading && !hold_control) begin
      if (read_x == 3'(MAC_COLUMNS - 1)) begin
        read_x <= '0;
        read_y <= read_y + 3'd1;
        if (read_y == 3'(TILES - 1)) begin
          reading <= 1'b0;
        end
      end else begin
        read_x <= read_x + 3'd1;
      end
    end
  end

  // Per-tile select and read tags
  // read_issue goes out with feed_res_sel, read_captured follows the tile's select input
  // register and read_valid its res_data register.
  logic [TILES-1:0] read_issue;
  logic [TILES-1:0] read_captured;
  logic [TILES-1:0] read_valid;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_issue[t]    <= 1'b0;
        read_captured[t] <= 1'b0;
        read_valid[t]    <= 1'b0;
      end else if (!hold_column[t/2]) begin
        read_issue[t]    <= reading && (read_y == 3'(t));
        read_captured[t] <= read_issue[t];
        read_valid[t]    <= read_captured[t];
      end
    end

    always_ff @(posedge clk) begin
      if (!hold_column[t/2]) begin
        feed_res_sel[t] <= read_x;
      end
    end
  end

  // Result path along the spine, east to west
  logic [COLUMNS-1:0]            stage_valid;
  logic [COLUMNS-1:0][ACC_W-1:0] stage_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic             upstream_valid;
    logic [ACC_W-1:0] upstream_data;

    if (c == COLUMNS - 1) begin : g_east_end
      assign upstream_valid = 1'b0;
      assign upstream_data  = '0;
    end else begin : g_next
      assign upstream_valid = stage_valid[c+1];
      assign upstream_data  = stage_data[c+1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[c] <= 1'b0;
      end else if (!hold_column[c]) begin
        stage_valid[c] <= read_valid[2*c] || read_valid[2*c+1] || upstream_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!hold_column[c]) begin
        if (read_valid[2*c]) begin
          stage_data[c] <= res_data[2*c];
        end else if (read_valid[2*c+1]) begin
          stage_data[c] <= res_data[2*c+1];
        end else begin
          stage_data[c] <= upstream_data;
        end
      end
    end
  end

  assign result_valid = stage_valid[0];
  assign result_data  = stage_data[0];

endmodule
