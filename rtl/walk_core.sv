// Walk core
module walk_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Patch descriptors
  input  logic         pd_valid,
  output logic         pd_ready,
  input  logic [7:0]   pd_tag,
  input  logic [31:0]  pd_handle,
  input  logic [1:0]   pd_domain,
  input  logic         pd_cull,
  input  logic [41:0]  pd_n,
  input  logic [143:0] pd_l,
  input  logic [143:0] pd_sa,
  input  logic [143:0] pd_sb,

  // Reuse cache banks
  output logic [3:0]   rc_ce,
  output logic [3:0]   rc_we,
  output logic [31:0]  rc_addr,
  output logic [255:0] rc_wd,
  input  logic [255:0] rc_rd,

  // Vertex channel
  output logic         vx_valid,
  input  logic         vx_ready,
  output logic [3:0]   vx_count,
  output logic [255:0] vx_data,
  output logic [7:0]   vx_tag,
  output logic [31:0]  vx_handle,
  output logic         vx_first,
  output logic         vx_last,
  output logic         vx_lines,

  // Primitive channel
  output logic         ix_valid,
  input  logic         ix_ready,
  output logic [5:0]   ix_count,
  output logic [383:0] ix_data,
  output logic [15:0]  ix_oldest,
  output logic [15:0]  ix_newest,
  output logic [7:0]   ix_tag,
  output logic         ix_first,
  output logic         ix_last,
  output logic         ix_lines,

  // Floor
  output logic         wk_floor_valid,
  output logic [7:0]   wk_floor_tag,
  output logic [15:0]  wk_floor,

  output logic         walk_idle,
  output logic         gen_first,
  output logic         gen_last
);

  import tess_pkg::LANES;

  localparam int OB = $clog2(LANES);

  logic                     advance;
  logic [LANES-1:0]         deal_valid;
  logic [LANES-1:0]         deal_load;
  logic [LANES-1:0][1:0]    deal_slot;
  logic [LANES-1:0][OB-1:0] deal_offset;
  logic [LANES-1:0][1:0]    deal_short;
  logic [2:0][23:0]         slot_t0;
  logic [2:0]               slot_table;
  logic [1:0][23:0]         table_full;
  logic [1:0][23:0]         table_delta_a;
  logic [1:0][23:0]         table_delta_b;
  logic [3:0][23:0]         walk_step;
  logic [2:0][55:0]         walk_map;

  logic [LANES-1:0][31:0]   lane_head;
  logic [LANES-1:0]         lane_empty;
  logic [LANES-1:0]         lane_full;
  logic [LANES-1:0]         lane_point;
  logic [LANES-1:0]         lane_pop;
  logic [LANES-1:0]         lane_busy;

  logic [1:0]               resend_push;
  logic [1:0][43:0]         resend_data;
  logic                     resend_space;
  logic                     patch_open;
  logic [40:0]              patch_info;
  logic                     patch_grow;
  logic                     patch_close;
  logic [15:0]              patch_length;
  logic                     patch_space;

  logic         sc_valid;
  logic         sc_ready;
  logic [1:0]   sc_kind;
  logic [7:0]   sc_tag;
  logic         sc_first;
  logic         sc_last;
  logic         sc_lines;
  logic [6:0]   sc_a_length;
  logic         sc_a_head_valid;
  logic [15:0]  sc_a_head;
  logic [15:0]  sc_a_start;
  logic [6:0]   sc_a_run;
  logic         sc_a_desc;
  logic         sc_a_tail_valid;
  logic [15:0]  sc_a_tail;
  logic [6:0]   sc_b_length;
  logic         sc_b_head_valid;
  logic [15:0]  sc_b_head;
  logic [15:0]  sc_b_start;
  logic [6:0]   sc_b_run;
  logic         sc_b_desc;
  logic         sc_b_tail_valid;
  logic [15:0]  sc_b_tail;
  logic [15:0]  sc_oldest;
  logic [15:0]  sc_newest;
  logic         seq_floor_valid;
  logic [7:0]   seq_floor_tag;
  logic [15:0]  seq_floor;

  logic         sequencer_idle;
  logic         merge_idle;
  logic         connectivity_idle;

  // Hold every lane stage while a lane that is about to hand over a point has a full queue
  assign advance = ~|(lane_point & lane_full);

  ring_sequencer #(
    .LANES (LANES)
  ) u_ring_sequencer (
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
    .advance         (advance),
    .deal_valid      (deal_valid),
    .deal_load       (deal_load),
    .deal_slot       (deal_slot),
    .deal_offset     (deal_offset),
    .deal_short      (deal_short),
    .slot_t0         (slot_t0),
    .slot_table      (slot_table),
    .table_full      (table_full),
    .table_delta_a   (table_delta_a),
    .table_delta_b   (table_delta_b),
    .walk_step       (walk_step),
    .walk_map        (walk_map),
    .gen_first       (gen_first),
    .gen_last        (gen_last),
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
    .idle            (sequencer_idle)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    point_lane #(
      .LANES (LANES)
    ) u_point_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .advance       (advance),
      .deal_valid    (deal_valid[j]),
      .deal_load     (deal_load[j]),
      .deal_slot     (deal_slot[j]),
      .deal_offset   (deal_offset[j]),
      .deal_short    (deal_short[j]),
      .slot_t0       (slot_t0),
      .slot_table    (slot_table),
      .table_full    (table_full),
      .table_delta_a (table_delta_a),
      .table_delta_b (table_delta_b),
      .walk_step     (walk_step),
      .walk_map      (walk_map),
      .pop           (lane_pop[j]),
      .head          (lane_head[j]),
      .queue_empty   (lane_empty[j]),
      .queue_full    (lane_full[j]),
      .point_ready   (lane_point[j]),
      .busy          (lane_busy[j])
    );
  end

  vertex_merge #(
    .LANES (LANES)
  ) u_vertex_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lane_head    (lane_head),
    .lane_empty   (lane_empty),
    .lane_pop     (lane_pop),
    .resend_push  (resend_push),
    .resend_data  (resend_data),
    .resend_space (resend_space),
    .patch_open   (patch_open),
    .patch_info   (patch_info),
    .patch_grow   (patch_grow),
    .patch_close  (patch_close),
    .patch_length (patch_length),
    .patch_space  (patch_space),
    .vx_valid     (vx_valid),
    .vx_ready     (vx_ready),
    .vx_count     (vx_count),
    .vx_data      (vx_data),
    .vx_tag       (vx_tag),
    .vx_handle    (vx_handle),
    .vx_first     (vx_first),
    .vx_last      (vx_last),
    .vx_lines     (vx_lines),
    .idle         (merge_idle)
  );

  // Every command but a patch's first may share an index group with the one before
  connectivity u_connectivity (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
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
    .ix_valid        (ix_valid),
    .ix_ready        (ix_ready),
    .ix_count        (ix_count),
    .ix_data         (ix_data),
    .ix_oldest       (ix_oldest),
    .ix_newest       (ix_newest),
    .ix_tag          (ix_tag),
    .ix_first        (ix_first),
    .ix_last         (ix_last),
    .ix_lines        (ix_lines),
    .wk_floor_valid  (wk_floor_valid),
    .wk_floor_tag    (wk_floor_tag),
    .wk_floor        (wk_floor),
    .idle            (connectivity_idle)
  );

  assign walk_idle = sequencer_idle & ~|lane_busy & merge_idle & connectivity_idle;

endmodule
