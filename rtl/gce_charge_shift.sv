// Charge shift register of one tile row, with the staging register for word 0.
//
// Position i feeds MAC column i and moves one charge toward column 0 on every
// unfrozen edge. A head op loads positions 0..7 at once from the staging
// register and the current word, and a tail op loads the current word into
// positions 7..10. We keep all 11 positions with seven columns too, because
// word 2 lane 3 waits in position 10 until it has shifted down to column 3.
module gce_charge_shift
  import gce_pkg::*;
#(
  localparam int POSITIONS = 11
)
(
  input  logic                              clk,
  input  logic                              test_enable,
  input  logic [POSITIONS-1:0]              position_stall,
  input  logic                              staging_stall,
  input  logic [1:0]                        op,
  input  logic [4*CHARGE_W-1:0]             word,
  output logic [MAC_COLUMNS-1:0][CHARGE_W-1:0] charge
);

  localparam int LAST = POSITIONS - 1;
  localparam int TAIL_BASE = 7;

  localparam logic [1:0] OP_STAGE = 2'd1;
  localparam logic [1:0] OP_HEAD  = 2'd2;
  localparam logic [1:0] OP_TAIL  = 2'd3;

  logic [3:0][CHARGE_W-1:0]         lane;
  logic [3:0][CHARGE_W-1:0]         staging;
  logic [CHARGE_W-1:0]              position      [POSITIONS];
  logic [CHARGE_W-1:0]              position_next [POSITIONS];
  logic                             staging_enable;
  logic                             staging_clk;
  logic                             head;
  logic                             tail;

  assign lane = word;
  assign head = op == OP_HEAD;
  assign tail = op == OP_TAIL;

  // Staging register
  assign staging_enable = !staging_stall && op == OP_STAGE;

  gce_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= lane;
  end

  // Next position values
  // The last position loads its tail lane on every edge, since its shifted value is never used.
  always_comb begin
    for (int i = 0; i < LAST; i++) begin
      position_next[i] = position[i+1];
    end
    position_next[LAST] = lane[LAST-TAIL_BASE];

    for (int i = 0; i < 4; i++) begin
      if (head) begin
        position_next[i] = staging[i];
      end
    end

    for (int i = 4; i < 8; i++) begin
      if (head) begin
        position_next[i] = lane[i-4];
      end
    end

    for (int i = TAIL_BASE; i < LAST; i++) begin
      if (tail) begin
        position_next[i] = lane[i-TAIL_BASE];
      end
    end
  end

  // Position registers
  for (genvar i = 0; i < POSITIONS; i++) begin : g_position
    logic                enable;
    logic                position_clk;
    logic [CHARGE_W-1:0] value;

    assign enable = !position_stall[i];

    gce_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      value <= position_next[i];
    end

    assign position[i] = value;
  end

  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_charge
    assign charge[c] = position[c];
  end

endmodule
