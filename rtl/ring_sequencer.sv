// Ring sequencer
module ring_sequencer #(
  parameter int LANES = 8,
  localparam int OB = $clog2(LANES)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Patch descriptors
  input  logic                     pd_valid,
  output logic                     pd_ready,
  input  logic [7:0]               pd_tag,
  input  logic [31:0]              pd_handle,
  input  logic [1:0]               pd_domain,
  input  logic                     pd_cull,
  input  logic [41:0]              pd_n,
  input  logic [143:0]             pd_l,
  input  logic [143:0]             pd_sa,
  input  logic [143:0]             pd_sb,

  // Reuse cache banks
  output logic [3:0]               rc_ce,
  output logic [3:0]               rc_we,
  output logic [31:0]              rc_addr,
  output logic [255:0]             rc_wd,
  input  logic [255:0]             rc_rd,

  // Lanes
  input  logic                     advance,
  output logic [LANES-1:0]         deal_valid,
  output logic [LANES-1:0]         deal_load,
  output logic [LANES-1:0][1:0]    deal_slot,
  output logic [LANES-1:0][OB-1:0] deal_offset,
  output logic [LANES-1:0][1:0]    deal_short,
  output logic [2:0][23:0]         slot_t0,
  output logic [2:0]               slot_table,
  output logic [1:0][23:0]         table_full,
  output logic [1:0][23:0]         table_delta_a,
  output logic [1:0][23:0]         table_delta_b,
  output logic [3:0][23:0]         walk_step,
  output logic [2:0][55:0]         walk_map,
  output logic                     gen_first,
  output logic                     gen_last,

  // Vertex merge
  output logic [1:0]               resend_push,
  output logic [1:0][43:0]         resend_data,
  input  logic                     resend_space,
  output logic                     patch_open,
  output logic [40:0]              patch_info,
  output logic                     patch_grow,
  output logic                     patch_close,
  output logic [15:0]              patch_length,
  input  logic                     patch_space,

  // Strip commands
  output logic                     sc_valid,
  input  logic                     sc_ready,
  output logic [1:0]               sc_kind,
  output logic [7:0]               sc_tag,
  output logic                     sc_first,
  output logic                     sc_last,
  output logic                     sc_lines,
  output logic [6:0]               sc_a_length,
  output logic                     sc_a_head_valid,
  output logic [15:0]              sc_a_head,
  output logic [15:0]              sc_a_start,
  output logic [6:0]               sc_a_run,
  output logic                     sc_a_desc,
  output logic                     sc_a_tail_valid,
  output logic [15:0]              sc_a_tail,
  output logic [6:0]               sc_b_length,
  output logic                     sc_b_head_valid,
  output logic [15:0]              sc_b_head,
  output logic [15:0]              sc_b_start,
  output logic [6:0]               sc_b_run,
  output logic                     sc_b_desc,
  output logic                     sc_b_tail_valid,
  output logic [15:0]              sc_b_tail,
  output logic [15:0]              sc_oldest,
  output logic [15:0]              sc_newest,
  output logic                     seq_floor_valid,
  output logic [7:0]               seq_floor_tag,
  output logic [15:0]              seq_floor,

  output logic                     idle
);

  logic        row_valid;
  logic        row_space;
  logic [6:0]  row_points;
  logic [6:0]  row_short_a;
  logic [6:0]  row_short_b;
  logic [4:0]  row_table;
  logic        row_first;
  logic        row_last;
  logic [23:0] row_t0;
  logic [23:0] row_full;
  logic [23:0] row_delta_a;
  logic [23:0] row_delta_b;
  logic [55:0] row_map;
  logic        row_wait;
  logic        resend_hold;
  logic        resend_clear;
  logic        planner_idle;
  logic        dealer_idle;

  row_planner u_row_planner (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pd_valid        (pd_valid),
    .pd_ready        (pd_ready),
    .pd_tag          (pd_tag),
    .pd_handle       (pd_handle),
    .pd_domain       (pd_domain),
    .pd_cull         (pd_cull),
    .pd_n            (pd_n),
    .pd_l            (pd_l),
    .pd_sa           (pd_sa),
    .pd_sb           (pd_sb),
    .rc_ce           (rc_ce),
    .rc_we           (rc_we),
    .rc_addr         (rc_addr),
    .rc_wd           (rc_wd),
    .rc_rd           (rc_rd),
    .row_valid       (row_valid),
    .row_space       (row_space),
    .row_points      (row_points),
    .row_short_a     (row_short_a),
    .row_short_b     (row_short_b),
    .row_table       (row_table),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_t0          (row_t0),
    .row_full        (row_full),
    .row_delta_a     (row_delta_a),
    .row_delta_b     (row_delta_b),
    .row_map         (row_map),
    .row_wait        (row_wait),
    .resend_hold     (resend_hold),
    .resend_clear    (resend_clear),
    .resend_push     (resend_push),
    .resend_data     (resend_data),
    .resend_space    (resend_space),
    .patch_open      (patch_open),
    .patch_info      (patch_info),
    .patch_grow      (patch_grow),
    .patch_close     (patch_close),
    .patch_length    (patch_length),
    .patch_space     (patch_space),
    .sc_valid        (sc_valid),
    .sc_ready        (sc_ready),
    .sc_kind         (sc_kind),
    .sc_tag          (sc_tag),
    .sc_first        (sc_first),
    .sc_last         (sc_last),
    .sc_lines        (sc_lines),
    .sc_a_length     (sc_a_length),
    .sc_a_head_valid (sc_a_head_valid),
    .sc_a_head       (sc_a_head),
    .sc_a_start      (sc_a_start),
    .sc_a_run        (sc_a_run),
    .sc_a_desc       (sc_a_desc),
    .sc_a_tail_valid (sc_a_tail_valid),
    .sc_a_tail       (sc_a_tail),
    .sc_b_length     (sc_b_length),
    .sc_b_head_valid (sc_b_head_valid),
    .sc_b_head       (sc_b_head),
    .sc_b_start      (sc_b_start),
    .sc_b_run        (sc_b_run),
    .sc_b_desc       (sc_b_desc),
    .sc_b_tail_valid (sc_b_tail_valid),
    .sc_b_tail       (sc_b_tail),
    .sc_oldest       (sc_oldest),
    .sc_newest       (sc_newest),
    .seq_floor_valid (seq_floor_valid),
    .seq_floor_tag   (seq_floor_tag),
    .seq_floor       (seq_floor),
    .idle            (planner_idle)
  );

  point_dealer #(
    .LANES (LANES)
  ) u_point_dealer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .row_valid     (row_valid),
    .row_space     (row_space),
    .row_points    (row_points),
    .row_short_a   (row_short_a),
    .row_short_b   (row_short_b),
    .row_table     (row_table),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_t0        (row_t0),
    .row_full      (row_full),
    .row_delta_a   (row_delta_a),
    .row_delta_b   (row_delta_b),
    .row_map       (row_map),
    .row_wait      (row_wait),
    .resend_hold   (resend_hold),
    .resend_clear  (resend_clear),
    .deal_valid    (deal_valid),
    .deal_load     (deal_load),
    .deal_slot     (deal_slot),
    .deal_offset   (deal_offset),
    .deal_short    (deal_short),
    .slot_t0       (slot_t0),
    .slot_table    (slot_table),
    .table_full    (table_full),
    .table_delta_a (table_delta_a),
    .table_delta_b (table_delta_b),
    .walk_step     (walk_step),
    .walk_map      (walk_map),
    .gen_first     (gen_first),
    .gen_last      (gen_last),
    .idle          (dealer_idle)
  );

  assign idle = planner_idle & dealer_idle;

endmodule
