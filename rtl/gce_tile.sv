// MAC tile: one output row of MAC_COLUMNS points, hardened once and placed eight times.
//
// Every functional input is registered at the pins, and the readout leaves
// from the res_data register, so no path crosses the tile edge without a
// register next to the pin. The stall input register feeds one local copy per
// column pair plus one for the operand registers, and those copies drive every
// compute clock gate, which gives a freeze three edges after the top's stall
// register. The hold pipeline gates only the readout select and res_data.
module gce_tile
  import gce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic                        feed_stall,
  input  logic                        feed_hold,
  input  logic [4*CHARGE_W-1:0]       feed_charge,
  input  logic [1:0]                  feed_charge_op,
  input  logic [COEF_W-1:0]           feed_coef,
  input  logic [2:0]                  feed_tag,
  input  logic [2:0]                  feed_res_sel,
  output logic [ACC_W-1:0]            res_data
);

  localparam int PAIRS = (MAC_COLUMNS + 1) / 2;
  localparam int FRONT = PAIRS;
  localparam int POSITIONS = 11;

  logic                        rst_n_q;
  logic                        reset;
  logic                        stall_in;
  logic [PAIRS:0]              stall_local;
  logic                        hold_in;
  logic                        hold_local;

  logic                        front_enable;
  logic                        front_clk;
  logic [4*CHARGE_W-1:0]       charge_word;
  logic [1:0]                  charge_op;
  logic [COEF_W-1:0]           coef;
  logic [2:0]                  tag;

  logic [POSITIONS-1:0]        position_stall;
  logic [MAC_COLUMNS-1:0][CHARGE_W-1:0] charge;
  logic [ACC_W-1:0]            result [MAC_COLUMNS];

  logic                        readout_enable;
  logic                        readout_clk;
  logic [2:0]                  res_sel;
  logic [ACC_W-1:0]            readout;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Reset and freeze pipeline
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_in <= 1'b0;
      stall_local <= '0;
      hold_in <= 1'b0;
      hold_local <= 1'b0;
    end else begin
      stall_in <= feed_stall;
      stall_local <= {(PAIRS + 1){stall_in}};
      hold_in <= feed_hold;
      hold_local <= hold_in;
    end
  end

  // Operand input registers
  assign front_enable = !stall_local[FRONT] || reset;

  gce_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (reset) begin
      charge_op <= '0;
      tag <= '0;
    end else begin
      charge_op <= feed_charge_op;
      tag <= feed_tag;
    end
  end

  always_ff @(posedge front_clk) begin
    charge_word <= feed_charge;
    coef <= feed_coef;
  end

  // Charge shift register
  for (genvar i = 0; i < POSITIONS; i++) begin : g_position_stall
    localparam int COLUMN = (i < MAC_COLUMNS) ? i : MAC_COLUMNS - 1;
    assign position_stall[i] = stall_local[COLUMN/2];
  end

  gce_charge_shift u_charge_shift (
    .clk            (clk),
    .test_enable    (scan_en),
    .position_stall (position_stall),
    .staging_stall  (stall_local[FRONT]),
    .op             (charge_op),
    .word           (charge_word),
    .charge         (charge)
  );

  // MAC columns
  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_column
    gce_mac_column u_column (
      .clk         (clk),
      .reset       (reset),
      .stall       (stall_local[c/2]),
      .test_enable (scan_en),
      .coef_in     (coef),
      .tag_in      (tag),
      .charge      (charge[c]),
      .result      (result[c])
    );
  end

  // Readout
  assign readout_enable = !hold_local;

  gce_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_comb begin
    readout = '0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      if (res_sel == 3'(c)) begin
        readout = result[c];
      end
    end
  end

  always_ff @(posedge readout_clk) begin
    res_sel <= feed_res_sel;
    res_data <= readout;
  end

endmodule
