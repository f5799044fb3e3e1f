// Miter of point_dealer and its mutant

module point_dealer_miter (
  input wire rst,
  input wire scan_en,
  input wire advance,
  input wire row_valid,
  input wire [6:0] row_points,
  input wire [6:0] row_short_a,
  input wire [6:0] row_short_b,
  input wire [4:0] row_table,
  input wire row_first,
  input wire row_last,
  input wire [23:0] row_t0,
  input wire [23:0] row_full,
  input wire [23:0] row_delta_a,
  input wire [23:0] row_delta_b,
  input wire [55:0] row_map,
  input wire row_wait,
  input wire resend_hold,
  input wire resend_clear
);

  reg       clk = 1'b0;
  reg [1:0] step = 2'd0;

  // Toggle the clock on every solver step
  always @($global_clock) begin
    clk <= !clk;
    if (step != 2'd3) step <= step + 2'd1;
  end

  // Reset over the first cycle, and change inputs only while the clock is low
  always @($global_clock) begin
    if (step < 2'd2) assume (rst);
    if (clk) assume ({rst, scan_en, advance, row_valid, row_points, row_short_a, row_short_b, row_table, row_first, row_last, row_t0, row_full, row_delta_a, row_delta_b, row_map, row_wait, resend_hold, resend_clear} == $past({rst, scan_en, advance, row_valid, row_points, row_short_a, row_short_b, row_table, row_first, row_last, row_t0, row_full, row_delta_a, row_delta_b, row_map, row_wait, resend_hold, resend_clear}));
  end

  wire gold_row_space;
  wire [7:0] gold_deal_valid;
  wire [7:0] gold_deal_load;
  wire [15:0] gold_deal_slot;
  wire [23:0] gold_deal_offset;
  wire [15:0] gold_deal_short;
  wire [71:0] gold_slot_t0;
  wire [2:0] gold_slot_table;
  wire [47:0] gold_table_full;
  wire [47:0] gold_table_delta_a;
  wire [47:0] gold_table_delta_b;
  wire [95:0] gold_walk_step;
  wire [167:0] gold_walk_map;
  wire gold_gen_first;
  wire gold_gen_last;
  wire gold_idle;
  wire mutant_row_space;
  wire [7:0] mutant_deal_valid;
  wire [7:0] mutant_deal_load;
  wire [15:0] mutant_deal_slot;
  wire [23:0] mutant_deal_offset;
  wire [15:0] mutant_deal_short;
  wire [71:0] mutant_slot_t0;
  wire [2:0] mutant_slot_table;
  wire [47:0] mutant_table_full;
  wire [47:0] mutant_table_delta_a;
  wire [47:0] mutant_table_delta_b;
  wire [95:0] mutant_walk_step;
  wire [167:0] mutant_walk_map;
  wire mutant_gen_first;
  wire mutant_gen_last;
  wire mutant_idle;

  point_dealer u_gold (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .advance (advance),
    .row_valid (row_valid),
    .row_points (row_points),
    .row_short_a (row_short_a),
    .row_short_b (row_short_b),
    .row_table (row_table),
    .row_first (row_first),
    .row_last (row_last),
    .row_t0 (row_t0),
    .row_full (row_full),
    .row_delta_a (row_delta_a),
    .row_delta_b (row_delta_b),
    .row_map (row_map),
    .row_wait (row_wait),
    .resend_hold (resend_hold),
    .resend_clear (resend_clear),
    .row_space (gold_row_space),
    .deal_valid (gold_deal_valid),
    .deal_load (gold_deal_load),
    .deal_slot (gold_deal_slot),
    .deal_offset (gold_deal_offset),
    .deal_short (gold_deal_short),
    .slot_t0 (gold_slot_t0),
    .slot_table (gold_slot_table),
    .table_full (gold_table_full),
    .table_delta_a (gold_table_delta_a),
    .table_delta_b (gold_table_delta_b),
    .walk_step (gold_walk_step),
    .walk_map (gold_walk_map),
    .gen_first (gold_gen_first),
    .gen_last (gold_gen_last),
    .idle (gold_idle)
  );

  point_dealer_mutant u_mutant (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .advance (advance),
    .row_valid (row_valid),
    .row_points (row_points),
    .row_short_a (row_short_a),
    .row_short_b (row_short_b),
    .row_table (row_table),
    .row_first (row_first),
    .row_last (row_last),
    .row_t0 (row_t0),
    .row_full (row_full),
    .row_delta_a (row_delta_a),
    .row_delta_b (row_delta_b),
    .row_map (row_map),
    .row_wait (row_wait),
    .resend_hold (resend_hold),
    .resend_clear (resend_clear),
    .row_space (mutant_row_space),
    .deal_valid (mutant_deal_valid),
    .deal_load (mutant_deal_load),
    .deal_slot (mutant_deal_slot),
    .deal_offset (mutant_deal_offset),
    .deal_short (mutant_deal_short),
    .slot_t0 (mutant_slot_t0),
    .slot_table (mutant_slot_table),
    .table_full (mutant_table_full),
    .table_delta_a (mutant_table_delta_a),
    .table_delta_b (mutant_table_delta_b),
    .walk_step (mutant_walk_step),
    .walk_map (mutant_walk_map),
    .gen_first (mutant_gen_first),
    .gen_last (mutant_gen_last),
    .idle (mutant_idle)
  );

  // Compare every output in every step
  always @* begin
    row_space_equal: assert (gold_row_space == mutant_row_space);
    deal_valid_equal: assert (gold_deal_valid == mutant_deal_valid);
    deal_load_equal: assert (gold_deal_load == mutant_deal_load);
    deal_slot_equal: assert (gold_deal_slot == mutant_deal_slot);
    deal_offset_equal: assert (gold_deal_offset == mutant_deal_offset);
    deal_short_equal: assert (gold_deal_short == mutant_deal_short);
    slot_t0_equal: assert (gold_slot_t0 == mutant_slot_t0);
    slot_table_equal: assert (gold_slot_table == mutant_slot_table);
    table_full_equal: assert (gold_table_full == mutant_table_full);
    table_delta_a_equal: assert (gold_table_delta_a == mutant_table_delta_a);
    table_delta_b_equal: assert (gold_table_delta_b == mutant_table_delta_b);
    walk_step_equal: assert (gold_walk_step == mutant_walk_step);
    walk_map_equal: assert (gold_walk_map == mutant_walk_map);
    gen_first_equal: assert (gold_gen_first == mutant_gen_first);
    gen_last_equal: assert (gold_gen_last == mutant_gen_last);
    idle_equal: assert (gold_idle == mutant_idle);
  end

endmodule
