// Bank read registers with the rotator to the tiles
//
// Tile t takes bank (t + rotate) mod 8, where rotate = (dy + 4) mod 8 of the read. The rotate
// amount and the charge op follow the read by one stage, so they meet the bank output, and the
// per-tile registers drive the tile pins directly.
module gce_bank_read
  import gce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        freeze,

  input  logic [1:0]                  read_op,
  input  logic [2:0]                  read_rotate,
  input  logic [TILES-1:0][63:0]      bank_rdata,

  output logic [TILES-1:0][63:0]      feed_charge,
  output logic [TILES-1:0][1:0]       feed_charge_op
);

  logic [1:0] output_op;
  logic [2:0] output_rotate;

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_op     <= '0;
      output_rotate <= '0;
    end else if (!freeze) begin
      output_op     <= read_op;
      output_rotate <= read_rotate;
    end
  end

  // Feed registers, one group per tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        charge_clk;
    logic [2:0]  bank;
    logic [63:0] charge;

    assign bank = 3'(t) + output_rotate;

    gce_clock_gate u_charge_gate (
      .clk         (clk),
      .enable      (!freeze && output_op != 2'd0),
      .test_enable (scan_en),
      .gated_clk   (charge_clk)
    );

    always_ff @(posedge charge_clk) begin
      charge <= bank_rdata[bank];
    end

    assign feed_charge[t] = charge;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feed_charge_op[t] <= '0;
      end else if (!freeze) begin
        feed_charge_op[t] <= output_op;
      end
    end
  end

endmodule
