// Miter of row_planner and its mutant

module row_planner_miter (
  input wire rst,
  input wire scan_en,
  input wire pd_valid,
  input wire [7:0] pd_tag,
  input wire [31:0] pd_handle,
  input wire [1:0] pd_domain,
  input wire pd_cull,
  input wire [41:0] pd_n,
  input wire [143:0] pd_l,
  input wire [143:0] pd_sa,
  input wire [143:0] pd_sb,
  input wire [21:0] pd_third,
  input wire [1:0] pd_third_rem,
  input wire [255:0] rc_rd,
  input wire row_space,
  input wire resend_space,
  input wire patch_space,
  input wire sc_ready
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
    if (clk) assume ({rst, scan_en, pd_valid, pd_tag, pd_handle, pd_domain, pd_cull, pd_n, pd_l, pd_sa, pd_sb, pd_third, pd_third_rem, rc_rd, row_space, resend_space, patch_space, sc_ready} == $past({rst, scan_en, pd_valid, pd_tag, pd_handle, pd_domain, pd_cull, pd_n, pd_l, pd_sa, pd_sb, pd_third, pd_third_rem, rc_rd, row_space, resend_space, patch_space, sc_ready}));
  end

  wire gold_pd_ready;
  wire [3:0] gold_rc_ce;
  wire [3:0] gold_rc_we;
  wire [31:0] gold_rc_addr;
  wire [255:0] gold_rc_wd;
  wire gold_row_valid;
  wire [6:0] gold_row_points;
  wire [6:0] gold_row_short_a;
  wire [6:0] gold_row_short_b;
  wire [4:0] gold_row_table;
  wire gold_row_first;
  wire gold_row_last;
  wire [23:0] gold_row_t0;
  wire [23:0] gold_row_full;
  wire [23:0] gold_row_delta_a;
  wire [23:0] gold_row_delta_b;
  wire [55:0] gold_row_map;
  wire gold_row_wait;
  wire gold_resend_hold;
  wire gold_resend_clear;
  wire [1:0] gold_resend_push;
  wire [85:0] gold_resend_data;
  wire gold_patch_open;
  wire [40:0] gold_patch_info;
  wire gold_patch_grow;
  wire gold_patch_close;
  wire [15:0] gold_patch_length;
  wire gold_sc_valid;
  wire [1:0] gold_sc_kind;
  wire [7:0] gold_sc_tag;
  wire gold_sc_first;
  wire gold_sc_last;
  wire gold_sc_lines;
  wire [6:0] gold_sc_a_length;
  wire gold_sc_a_head_valid;
  wire [15:0] gold_sc_a_head;
  wire [15:0] gold_sc_a_start;
  wire [6:0] gold_sc_a_run;
  wire gold_sc_a_desc;
  wire gold_sc_a_tail_valid;
  wire [15:0] gold_sc_a_tail;
  wire [6:0] gold_sc_b_length;
  wire gold_sc_b_head_valid;
  wire [15:0] gold_sc_b_head;
  wire [15:0] gold_sc_b_start;
  wire [6:0] gold_sc_b_run;
  wire gold_sc_b_desc;
  wire gold_sc_b_tail_valid;
  wire [15:0] gold_sc_b_tail;
  wire [15:0] gold_sc_oldest;
  wire [15:0] gold_sc_newest;
  wire gold_seq_floor_valid;
  wire [7:0] gold_seq_floor_tag;
  wire [15:0] gold_seq_floor;
  wire gold_idle;
  wire mutant_pd_ready;
  wire [3:0] mutant_rc_ce;
  wire [3:0] mutant_rc_we;
  wire [31:0] mutant_rc_addr;
  wire [255:0] mutant_rc_wd;
  wire mutant_row_valid;
  wire [6:0] mutant_row_points;
  wire [6:0] mutant_row_short_a;
  wire [6:0] mutant_row_short_b;
  wire [4:0] mutant_row_table;
  wire mutant_row_first;
  wire mutant_row_last;
  wire [23:0] mutant_row_t0;
  wire [23:0] mutant_row_full;
  wire [23:0] mutant_row_delta_a;
  wire [23:0] mutant_row_delta_b;
  wire [55:0] mutant_row_map;
  wire mutant_row_wait;
  wire mutant_resend_hold;
  wire mutant_resend_clear;
  wire [1:0] mutant_resend_push;
  wire [85:0] mutant_resend_data;
  wire mutant_patch_open;
  wire [40:0] mutant_patch_info;
  wire mutant_patch_grow;
  wire mutant_patch_close;
  wire [15:0] mutant_patch_length;
  wire mutant_sc_valid;
  wire [1:0] mutant_sc_kind;
  wire [7:0] mutant_sc_tag;
  wire mutant_sc_first;
  wire mutant_sc_last;
  wire mutant_sc_lines;
  wire [6:0] mutant_sc_a_length;
  wire mutant_sc_a_head_valid;
  wire [15:0] mutant_sc_a_head;
  wire [15:0] mutant_sc_a_start;
  wire [6:0] mutant_sc_a_run;
  wire mutant_sc_a_desc;
  wire mutant_sc_a_tail_valid;
  wire [15:0] mutant_sc_a_tail;
  wire [6:0] mutant_sc_b_length;
  wire mutant_sc_b_head_valid;
  wire [15:0] mutant_sc_b_head;
  wire [15:0] mutant_sc_b_start;
  wire [6:0] mutant_sc_b_run;
  wire mutant_sc_b_desc;
  wire mutant_sc_b_tail_valid;
  wire [15:0] mutant_sc_b_tail;
  wire [15:0] mutant_sc_oldest;
  wire [15:0] mutant_sc_newest;
  wire mutant_seq_floor_valid;
  wire [7:0] mutant_seq_floor_tag;
  wire [15:0] mutant_seq_floor;
  wire mutant_idle;

  row_planner u_gold (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .pd_valid (pd_valid),
    .pd_tag (pd_tag),
    .pd_handle (pd_handle),
    .pd_domain (pd_domain),
    .pd_cull (pd_cull),
    .pd_n (pd_n),
    .pd_l (pd_l),
    .pd_sa (pd_sa),
    .pd_sb (pd_sb),
    .pd_third (pd_third),
    .pd_third_rem (pd_third_rem),
    .rc_rd (rc_rd),
    .row_space (row_space),
    .resend_space (resend_space),
    .patch_space (patch_space),
    .sc_ready (sc_ready),
    .pd_ready (gold_pd_ready),
    .rc_ce (gold_rc_ce),
    .rc_we (gold_rc_we),
    .rc_addr (gold_rc_addr),
    .rc_wd (gold_rc_wd),
    .row_valid (gold_row_valid),
    .row_points (gold_row_points),
    .row_short_a (gold_row_short_a),
    .row_short_b (gold_row_short_b),
    .row_table (gold_row_table),
    .row_first (gold_row_first),
    .row_last (gold_row_last),
    .row_t0 (gold_row_t0),
    .row_full (gold_row_full),
    .row_delta_a (gold_row_delta_a),
    .row_delta_b (gold_row_delta_b),
    .row_map (gold_row_map),
    .row_wait (gold_row_wait),
    .resend_hold (gold_resend_hold),
    .resend_clear (gold_resend_clear),
    .resend_push (gold_resend_push),
    .resend_data (gold_resend_data),
    .patch_open (gold_patch_open),
    .patch_info (gold_patch_info),
    .patch_grow (gold_patch_grow),
    .patch_close (gold_patch_close),
    .patch_length (gold_patch_length),
    .sc_valid (gold_sc_valid),
    .sc_kind (gold_sc_kind),
    .sc_tag (gold_sc_tag),
    .sc_first (gold_sc_first),
    .sc_last (gold_sc_last),
    .sc_lines (gold_sc_lines),
    .sc_a_length (gold_sc_a_length),
    .sc_a_head_valid (gold_sc_a_head_valid),
    .sc_a_head (gold_sc_a_head),
    .sc_a_start (gold_sc_a_start),
    .sc_a_run (gold_sc_a_run),
    .sc_a_desc (gold_sc_a_desc),
    .sc_a_tail_valid (gold_sc_a_tail_valid),
    .sc_a_tail (gold_sc_a_tail),
    .sc_b_length (gold_sc_b_length),
    .sc_b_head_valid (gold_sc_b_head_valid),
    .sc_b_head (gold_sc_b_head),
    .sc_b_start (gold_sc_b_start),
    .sc_b_run (gold_sc_b_run),
    .sc_b_desc (gold_sc_b_desc),
    .sc_b_tail_valid (gold_sc_b_tail_valid),
    .sc_b_tail (gold_sc_b_tail),
    .sc_oldest (gold_sc_oldest),
    .sc_newest (gold_sc_newest),
    .seq_floor_valid (gold_seq_floor_valid),
    .seq_floor_tag (gold_seq_floor_tag),
    .seq_floor (gold_seq_floor),
    .idle (gold_idle)
  );

  row_planner_mutant u_mutant (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .pd_valid (pd_valid),
    .pd_tag (pd_tag),
    .pd_handle (pd_handle),
    .pd_domain (pd_domain),
    .pd_cull (pd_cull),
    .pd_n (pd_n),
    .pd_l (pd_l),
    .pd_sa (pd_sa),
    .pd_sb (pd_sb),
    .pd_third (pd_third),
    .pd_third_rem (pd_third_rem),
    .rc_rd (rc_rd),
    .row_space (row_space),
    .resend_space (resend_space),
    .patch_space (patch_space),
    .sc_ready (sc_ready),
    .pd_ready (mutant_pd_ready),
    .rc_ce (mutant_rc_ce),
    .rc_we (mutant_rc_we),
    .rc_addr (mutant_rc_addr),
    .rc_wd (mutant_rc_wd),
    .row_valid (mutant_row_valid),
    .row_points (mutant_row_points),
    .row_short_a (mutant_row_short_a),
    .row_short_b (mutant_row_short_b),
    .row_table (mutant_row_table),
    .row_first (mutant_row_first),
    .row_last (mutant_row_last),
    .row_t0 (mutant_row_t0),
    .row_full (mutant_row_full),
    .row_delta_a (mutant_row_delta_a),
    .row_delta_b (mutant_row_delta_b),
    .row_map (mutant_row_map),
    .row_wait (mutant_row_wait),
    .resend_hold (mutant_resend_hold),
    .resend_clear (mutant_resend_clear),
    .resend_push (mutant_resend_push),
    .resend_data (mutant_resend_data),
    .patch_open (mutant_patch_open),
    .patch_info (mutant_patch_info),
    .patch_grow (mutant_patch_grow),
    .patch_close (mutant_patch_close),
    .patch_length (mutant_patch_length),
    .sc_valid (mutant_sc_valid),
    .sc_kind (mutant_sc_kind),
    .sc_tag (mutant_sc_tag),
    .sc_first (mutant_sc_first),
    .sc_last (mutant_sc_last),
    .sc_lines (mutant_sc_lines),
    .sc_a_length (mutant_sc_a_length),
    .sc_a_head_valid (mutant_sc_a_head_valid),
    .sc_a_head (mutant_sc_a_head),
    .sc_a_start (mutant_sc_a_start),
    .sc_a_run (mutant_sc_a_run),
    .sc_a_desc (mutant_sc_a_desc),
    .sc_a_tail_valid (mutant_sc_a_tail_valid),
    .sc_a_tail (mutant_sc_a_tail),
    .sc_b_length (mutant_sc_b_length),
    .sc_b_head_valid (mutant_sc_b_head_valid),
    .sc_b_head (mutant_sc_b_head),
    .sc_b_start (mutant_sc_b_start),
    .sc_b_run (mutant_sc_b_run),
    .sc_b_desc (mutant_sc_b_desc),
    .sc_b_tail_valid (mutant_sc_b_tail_valid),
    .sc_b_tail (mutant_sc_b_tail),
    .sc_oldest (mutant_sc_oldest),
    .sc_newest (mutant_sc_newest),
    .seq_floor_valid (mutant_seq_floor_valid),
    .seq_floor_tag (mutant_seq_floor_tag),
    .seq_floor (mutant_seq_floor),
    .idle (mutant_idle)
  );

  // Compare every output in every step
  always @* begin
    pd_ready_equal: assert (gold_pd_ready == mutant_pd_ready);
    rc_ce_equal: assert (gold_rc_ce == mutant_rc_ce);
    rc_we_equal: assert (gold_rc_we == mutant_rc_we);
    rc_addr_equal: assert (gold_rc_addr == mutant_rc_addr);
    rc_wd_equal: assert (gold_rc_wd == mutant_rc_wd);
    row_valid_equal: assert (gold_row_valid == mutant_row_valid);
    row_points_equal: assert (gold_row_points == mutant_row_points);
    row_short_a_equal: assert (gold_row_short_a == mutant_row_short_a);
    row_short_b_equal: assert (gold_row_short_b == mutant_row_short_b);
    row_table_equal: assert (gold_row_table == mutant_row_table);
    row_first_equal: assert (gold_row_first == mutant_row_first);
    row_last_equal: assert (gold_row_last == mutant_row_last);
    row_t0_equal: assert (gold_row_t0 == mutant_row_t0);
    row_full_equal: assert (gold_row_full == mutant_row_full);
    row_delta_a_equal: assert (gold_row_delta_a == mutant_row_delta_a);
    row_delta_b_equal: assert (gold_row_delta_b == mutant_row_delta_b);
    row_map_equal: assert (gold_row_map == mutant_row_map);
    row_wait_equal: assert (gold_row_wait == mutant_row_wait);
    resend_hold_equal: assert (gold_resend_hold == mutant_resend_hold);
    resend_clear_equal: assert (gold_resend_clear == mutant_resend_clear);
    resend_push_equal: assert (gold_resend_push == mutant_resend_push);
    resend_data_equal: assert (gold_resend_data == mutant_resend_data);
    patch_open_equal: assert (gold_patch_open == mutant_patch_open);
    patch_info_equal: assert (gold_patch_info == mutant_patch_info);
    patch_grow_equal: assert (gold_patch_grow == mutant_patch_grow);
    patch_close_equal: assert (gold_patch_close == mutant_patch_close);
    patch_length_equal: assert (gold_patch_length == mutant_patch_length);
    sc_valid_equal: assert (gold_sc_valid == mutant_sc_valid);
    sc_kind_equal: assert (gold_sc_kind == mutant_sc_kind);
    sc_tag_equal: assert (gold_sc_tag == mutant_sc_tag);
    sc_first_equal: assert (gold_sc_first == mutant_sc_first);
    sc_last_equal: assert (gold_sc_last == mutant_sc_last);
    sc_lines_equal: assert (gold_sc_lines == mutant_sc_lines);
    sc_a_length_equal: assert (gold_sc_a_length == mutant_sc_a_length);
    sc_a_head_valid_equal: assert (gold_sc_a_head_valid == mutant_sc_a_head_valid);
    sc_a_head_equal: assert (gold_sc_a_head == mutant_sc_a_head);
    sc_a_start_equal: assert (gold_sc_a_start == mutant_sc_a_start);
    sc_a_run_equal: assert (gold_sc_a_run == mutant_sc_a_run);
    sc_a_desc_equal: assert (gold_sc_a_desc == mutant_sc_a_desc);
    sc_a_tail_valid_equal: assert (gold_sc_a_tail_valid == mutant_sc_a_tail_valid);
    sc_a_tail_equal: assert (gold_sc_a_tail == mutant_sc_a_tail);
    sc_b_length_equal: assert (gold_sc_b_length == mutant_sc_b_length);
    sc_b_head_valid_equal: assert (gold_sc_b_head_valid == mutant_sc_b_head_valid);
    sc_b_head_equal: assert (gold_sc_b_head == mutant_sc_b_head);
    sc_b_start_equal: assert (gold_sc_b_start == mutant_sc_b_start);
    sc_b_run_equal: assert (gold_sc_b_run == mutant_sc_b_run);
    sc_b_desc_equal: assert (gold_sc_b_desc == mutant_sc_b_desc);
    sc_b_tail_valid_equal: assert (gold_sc_b_tail_valid == mutant_sc_b_tail_valid);
    sc_b_tail_equal: assert (gold_sc_b_tail == mutant_sc_b_tail);
    sc_oldest_equal: assert (gold_sc_oldest == mutant_sc_oldest);
    sc_newest_equal: assert (gold_sc_newest == mutant_sc_newest);
    seq_floor_valid_equal: assert (gold_seq_floor_valid == mutant_seq_floor_valid);
    seq_floor_tag_equal: assert (gold_seq_floor_tag == mutant_seq_floor_tag);
    seq_floor_equal: assert (gold_seq_floor == mutant_seq_floor);
    idle_equal: assert (gold_idle == mutant_idle);
  end

endmodule
