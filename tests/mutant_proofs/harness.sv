// Gold and mutant tiles side by side under the top's guarantees
module harness #(
  parameter int RESET_EDGES = 8,   // least edges the tile's rst_n pin is held low
  parameter bit QUIET_IN_RESET = 1, // feeds at 0 while the pin is low and in the cycle after
  parameter bit PLANES = 0,         // tag stream in planes: first, valid slots, last
  parameter bit ROWS = 0,           // op 2 only right after op 1
  parameter int SETTLE = 3,         // reset edges after which control must agree
  parameter bit CHECK_CONTROL = 0,
  parameter bit CHECK_OUTPUT = 0,
  parameter bit CHECK_RESULT = 0,
  parameter bit CHECK_POSITIONS = 0,
  parameter bit CHECK_UNFROZEN = 0
) (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        test_mode,
  input  logic        stall_in,
  input  logic        hold_in,
  input  logic [63:0] charge_in,
  input  logic [1:0]  op_in,
  input  logic [15:0] coef_in,
  input  logic        want_valid,
  input  logic        want_last,
  input  logic [2:0]  tag_free,
  input  logic [2:0]  sel_in,
  input  logic [255:0] product_in,
  output logic        bad_control,
  output logic        bad_output,
  output logic        bad_result,
  output logic        bad_positions
);

  // reset pin, low from the start and for at least RESET_EDGES sampled edges
  logic       released;
  logic [3:0] low_edges;
  logic       pin;

  assign pin = released;

  always_ff @(posedge clk) begin
    if (!released) begin
      if (low_edges != 4'hF)
        low_edges <= low_edges + 4'd1;
      if (32'(low_edges) >= RESET_EDGES - 1 && !reset_request)
        released <= 1'b1;
    end else if (reset_request) begin
      released <= 1'b0;
      low_edges <= '0;
    end
  end

  // the tile's own reset register follows the pin by one edge; count the edges it acts at
  logic       pin_q;
  logic [3:0] reset_edges;
  logic       seen_reset;
  logic       settled;

  always_ff @(posedge clk) begin
    pin_q <= pin;
    if (pin_q) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'hF) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (!pin_q && 32'(reset_edges) + 1 >= SETTLE)
      seen_reset <= 1'b1;
  end

  assign settled = seen_reset && (pin_q || 32'(reset_edges) >= SETTLE);

  // feeds: top registers that freeze with the tile's operand registers, cleared with the pin
  logic [15:0] gold_control;
  logic        gold_front_load;
  logic        pin_next;
  logic        open;
  logic [1:0]  op_last;
  logic [2:0]  tag_pick;
  logic [1:0]  op_pick;
  logic        feed_stall, feed_hold;
  logic [63:0] feed_charge;
  logic [1:0]  feed_op;
  logic [15:0] feed_coef;
  logic [2:0]  feed_tag;
  logic [2:0]  feed_sel;

  assign pin_next = released ? !reset_request : !(32'(low_edges) >= RESET_EDGES - 1 && !reset_request);

  always_comb begin
    tag_pick = tag_free;
    if (PLANES)
      tag_pick = open ? {1'b1, 1'b0, want_last} : (want_valid ? {1'b1, 1'b1, want_last} : 3'b000);
    op_pick = op_in;
    if (ROWS)
      op_pick = (op_last == 2'd1) ? 2'd2 : ((op_in == 2'd2) ? 2'd0 : op_in);
  end

  always_ff @(posedge clk) begin
    if (QUIET_IN_RESET && (!pin_next || !pin)) begin
      feed_stall <= 1'b0;
      feed_hold <= 1'b0;
      feed_op <= '0;
      feed_tag <= '0;
    end else begin
      feed_stall <= stall_in;
      feed_hold <= hold_in && stall_in;
      if (gold_front_load || !QUIET_IN_RESET) begin
        feed_op <= op_pick;
        feed_tag <= tag_pick;
      end
    end
    if (!pin_next) begin
      open <= 1'b0;
      op_last <= '0;
    end else if (gold_front_load) begin
      open <= tag_pick[2] && !tag_pick[0];
      op_last <= op_pick;
    end
    feed_charge <= charge_in;
    feed_coef <= coef_in;
    feed_sel <= sel_in;
  end


  logic [8:0]       gold_scan, gate_scan;
  logic [43:0]      gold_res, gate_res;
  logic [15:0]      gate_control;
  logic [71:0]      gold_tags, gate_tags;
  logic [8*44-1:0]  gold_result, gate_result, gold_acc, gate_acc;
  logic [63:0]      gold_staging, gate_staging;
  logic             gold_staging_load, gate_staging_load;
  logic [175:0]     gold_positions, gate_positions;
  logic             gold_head, gate_head, gate_front_load;

  gce_tile u_gold (
    .clk (clk), .rst_n (pin), .test_mode (test_mode), .scan_en (1'b0), .scan_in ('0), .scan_out (gold_scan),
    .feed_stall (feed_stall), .feed_hold (feed_hold), .feed_charge (feed_charge), .feed_charge_op (feed_op),
    .feed_coef (feed_coef), .feed_tag (feed_tag), .feed_res_sel (feed_sel), .res_data (gold_res), .product_free (product_in),
    .debug_control (gold_control), .debug_tags (gold_tags), .debug_result (gold_result), .debug_acc (gold_acc),
    .debug_staging (gold_staging), .debug_staging_load (gold_staging_load), .debug_positions (gold_positions),
    .debug_head_load (gold_head), .debug_front_load (gold_front_load)
  );

  gce_tile_m u_gate (
    .clk (clk), .rst_n (pin), .test_mode (test_mode), .scan_en (1'b0), .scan_in ('0), .scan_out (gate_scan),
    .feed_stall (feed_stall), .feed_hold (feed_hold), .feed_charge (feed_charge), .feed_charge_op (feed_op),
    .feed_coef (feed_coef), .feed_tag (feed_tag), .feed_res_sel (feed_sel), .res_data (gate_res), .product_free (product_in),
    .debug_control (gate_control), .debug_tags (gate_tags), .debug_result (gate_result), .debug_acc (gate_acc),
    .debug_staging (gate_staging), .debug_staging_load (gate_staging_load), .debug_positions (gate_positions),
    .debug_head_load (gate_head), .debug_front_load (gate_front_load)
  );

  // result registers loaded by a last product since the reset
  logic [7:0] synced;

  always_ff @(posedge clk)
    for (int c = 0; c < 8; c++)
      if (!pin_q)
        synced[c] <= 1'b0;
      else if (gold_tags[9*c] && !gold_control[10 + c/2])
        synced[c] <= 1'b1;

  // accumulators inside a plane that started after the reset
  logic [7:0] acc_synced;
  logic       bad_acc;

  always_ff @(posedge clk)
    for (int c = 0; c < 8; c++)
      if (!pin_q || (gold_tags[9*c] && !gold_control[10 + c/2]))
        acc_synced[c] <= 1'b0;
      else if (gold_tags[9*c + 2] && gold_tags[9*c + 1] && !gold_control[10 + c/2])
        acc_synced[c] <= 1'b1;

  always_comb begin
    bad_acc = 1'b0;
    for (int c = 0; c < 8; c++)
      if (settled && acc_synced[c] && gold_acc[44*c +: 44] != gate_acc[44*c +: 44])
        bad_acc = 1'b1;
  end

  always_comb begin
    bad_result = 1'b0;
    for (int c = 0; c < 8; c++)
      if (settled && synced[c] && gold_result[44*c +: 44] != gate_result[44*c +: 44])
        bad_result = 1'b1;
  end

  assign bad_control = settled && (gold_control != gate_control || gold_tags != gate_tags);
  assign bad_output = settled && (gold_res != gate_res || gold_result != gate_result || gold_acc != gate_acc);
  assign bad_positions = settled && gold_positions != gate_positions;

  // loaded result registers in every cycle whose column was unfrozen in this cycle and the one before
  logic [4:0] stall_before;
  logic       bad_unfrozen;

  always_ff @(posedge clk)
    stall_before <= gold_control[14:10];

  always_comb begin
    bad_unfrozen = 1'b0;
    for (int c = 0; c < 8; c++)
      if (settled && synced[c] && !gold_control[10 + c/2] && !stall_before[c/2] &&
          gold_result[44*c +: 44] != gate_result[44*c +: 44])
        bad_unfrozen = 1'b1;
  end

  always_comb begin
    if (CHECK_CONTROL) assert (!bad_control);
    if (CHECK_OUTPUT) assert (!bad_output);
    if (CHECK_RESULT) assert (!bad_result);
    if (CHECK_RESULT) assert (!bad_acc);
    if (CHECK_POSITIONS) assert (!bad_positions);
    if (CHECK_UNFROZEN) assert (!bad_unfrozen);
  end

endmodule
