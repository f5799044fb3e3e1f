// Batcher
module batcher #(
  parameter int ROWS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Vertex channel
  input  logic         vx_valid,
  output logic         vx_ready,
  input  logic [3:0]   vx_count,
  input  logic [255:0] vx_data,
  input  logic [7:0]   vx_tag,
  input  logic [31:0]  vx_handle,
  input  logic         vx_first,
  input  logic         vx_last,
  input  logic         vx_lines,

  // Primitive channel
  input  logic         ix_valid,
  output logic         ix_ready,
  input  logic [5:0]   ix_count,
  input  logic [383:0] ix_data,
  input  logic [15:0]  ix_oldest,
  input  logic [15:0]  ix_newest,
  input  logic [7:0]   ix_tag,
  input  logic         ix_first,
  input  logic         ix_last,
  input  logic         ix_lines,

  // Walk core floor
  input  logic         wk_floor_valid,
  input  logic [7:0]   wk_floor_tag,
  input  logic [15:0]  wk_floor,

  // Index macros
  output logic [1:0]   ib_ce,
  output logic [1:0]   ib_we,
  output logic [11:0]  ib_addr,
  output logic [511:0] ib_wd,
  input  logic [511:0] ib_rd,

  // Batch port
  output logic         ds_valid,
  input  logic         ds_ready,
  output logic [511:0] ds_data,
  output logic [3:0]   ds_vcount,
  output logic [7:0]   ds_vtag,
  output logic         ds_vfirst,
  output logic         ds_vlast,
  output logic [31:0]  ds_handle,
  output logic [5:0]   ds_icount,
  output logic [7:0]   ds_itag,
  output logic         ds_ifirst,
  output logic         ds_ilast,
  output logic         ds_ilines,

  // Patch store events
  output logic         batch_inc_valid,
  output logic [7:0]   batch_inc_tag,
  output logic         batch_dec_valid,
  output logic [7:0]   batch_dec_tag,
  output logic         patch_done_valid,
  output logic [7:0]   patch_done_tag,

  // Counters and status
  output logic [3:0]   cnt_vertices_inc,
  output logic [5:0]   cnt_indices_inc,
  output logic         cnt_stall,
  output logic         batcher_idle
);

  // The first flags repeat what the packers track, and the vertex channel's line flag is not needed
  logic unused;
  assign unused = &{1'b0, vx_first, vx_lines, ix_first};

  // Vertex packer
  logic         v_alloc_ok;
  logic         beat_go;
  logic [1:0]   v_seq;
  logic         v_start;
  logic         v_empty_end;
  logic         v_batch_start;
  logic         v_waiting;
  logic         v_next_slot;
  logic [15:0]  v_next_last;
  logic         v_next_empty;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [3:0]   beat_count;
  logic [12:0]  beat_index;
  logic         beat_last;
  logic         beat_held;

  batch_vertex_packer u_vertex (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .vx_valid    (vx_valid),
    .vx_ready    (vx_ready),
    .vx_count    (vx_count),
    .vx_data     (vx_data),
    .vx_last     (vx_last),
    .alloc_ok    (v_alloc_ok),
    .beat_go     (beat_go),
    .seq         (v_seq),
    .start       (v_start),
    .empty_end   (v_empty_end),
    .batch_start (v_batch_start),
    .waiting     (v_waiting),
    .next_slot   (v_next_slot),
    .next_last   (v_next_last),
    .next_empty  (v_next_empty),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_count  (beat_count),
    .beat_index  (beat_index),
    .beat_last   (beat_last),
    .beat_held   (beat_held)
  );

  // Index packer
  logic         i_alloc_ok;
  logic         flush;
  logic [1:0]   i_seq;
  logic         i_start;
  logic         i_last_accept;
  logic         i_empty_end;
  logic         ring_has;
  logic         ring_slot;
  logic [15:0]  ring_min;
  logic         ring_waits;
  logic         partial;
  logic         space;
  logic         row_valid;
  logic [255:0] row_data;
  logic [15:0]  row_min;
  logic [15:0]  row_max;
  logic         row_first;
  logic         row_last;
  logic         row_short;
  logic         row_slot;

  batch_index_packer u_index (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ix_valid    (ix_valid),
    .ix_ready    (ix_ready),
    .ix_count    (ix_count),
    .ix_data     (ix_data),
    .ix_oldest   (ix_oldest),
    .ix_newest   (ix_newest),
    .ix_last     (ix_last),
    .alloc_ok    (i_alloc_ok),
    .flush       (flush),
    .seq         (i_seq),
    .start       (i_start),
    .last_accept (i_last_accept),
    .empty_end   (i_empty_end),
    .ring_has    (ring_has),
    .ring_slot   (ring_slot),
    .ring_min    (ring_min),
    .ring_waits  (ring_waits),
    .partial     (partial),
    .space       (space),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .row_min     (row_min),
    .row_max     (row_max),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_short   (row_short),
    .row_slot    (row_slot)
  );

  // Index buffer
  logic [1:0][15:0] sent;
  logic             port_ready;
  logic             row_out_valid;
  logic [255:0]     row_out_data;
  logic [5:0]       row_out_count;
  logic             row_out_first;
  logic             row_out_last;
  logic             row_out_slot;
  logic [1:0]       front_has;
  logic [1:0][15:0] front_min;

  batch_index_buffer #(
    .ROWS (ROWS)
  ) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .row_min    (row_min),
    .row_max    (row_max),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_short  (row_short),
    .row_slot   (row_slot),
    .space      (space),
    .sent       (sent),
    .take       (port_ready),
    .out_valid  (row_out_valid),
    .out_data   (row_out_data),
    .out_count  (row_out_count),
    .out_first  (row_out_first),
    .out_last   (row_out_last),
    .out_slot   (row_out_slot),
    .front_has  (front_has),
    .front_min  (front_min),
    .ib_ce      (ib_ce),
    .ib_we      (ib_we),
    .ib_addr    (ib_addr),
    .ib_wd      (ib_wd),
    .ib_rd      (ib_rd)
  );

  // Window tracker
  logic             port_busy;
  logic             v_depart;
  logic             v_depart_slot;
  logic             i_depart;
  logic             i_depart_slot;
  logic [1:0][7:0]  tag;
  logic [1:0][31:0] handle;
  logic [1:0]       lines;
  logic [1:0]       busy;

  batch_window u_window (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .v_start          (v_start),
    .v_seq            (v_seq),
    .vx_tag           (vx_tag),
    .vx_handle        (vx_handle),
    .v_empty_end      (v_empty_end),
    .v_waiting        (v_waiting),
    .v_next_slot      (v_next_slot),
    .v_next_last      (v_next_last),
    .v_next_empty     (v_next_empty),
    .v_take           (beat_valid),
    .v_take_index     (beat_index),
    .v_take_count     (beat_count),
    .v_alloc_ok       (v_alloc_ok),
    .beat_go          (beat_go),
    .i_start          (i_start),
    .i_seq            (i_seq),
    .ix_lines         (ix_lines),
    .i_last_accept    (i_last_accept),
    .i_empty_end      (i_empty_end),
    .ring_has         (ring_has),
    .ring_slot        (ring_slot),
    .ring_min         (ring_min),
    .ring_waits       (ring_waits),
    .partial          (partial),
    .i_alloc_ok       (i_alloc_ok),
    .flush            (flush),
    .wk_floor_valid   (wk_floor_valid),
    .wk_floor_tag     (wk_floor_tag),
    .wk_floor         (wk_floor),
    .ix_valid         (ix_valid),
    .ix_tag           (ix_tag),
    .ix_oldest        (ix_oldest),
    .ix_count         (ix_count),
    .front_has        (front_has),
    .front_min        (front_min),
    .sent             (sent),
    .port_busy        (port_busy),
    .v_depart         (v_depart),
    .v_depart_slot    (v_depart_slot),
    .i_depart         (i_depart),
    .i_depart_slot    (i_depart_slot),
    .tag              (tag),
    .handle           (handle),
    .lines            (lines),
    .busy             (busy),
    .patch_done_valid (patch_done_valid),
    .patch_done_tag   (patch_done_tag)
  );

  // Beat into the port: a vertex beat, an index row or both. A beat that leaves with the group that
  // completes it may do so in the cycle the patch's slot entry is written, so only a held last beat
  // takes the entry's tag and handle.
  localparam int ENTRY = 512 + 4 + 8 + 1 + 1 + 32 + 6 + 8 + 1 + 1 + 1 + 3;

  logic             v_slot;
  logic             batch_end;
  logic             up_valid;
  logic [ENTRY-1:0] up_entry;
  logic [ENTRY-1:0] ds_entry;
  logic             ds_vslot;
  logic             ds_islot;
  logic             ds_batch_end;
  logic             took;

  assign v_slot = v_seq[0];
  assign batch_end = beat_valid && ((beat_index[1:0] == 2'd3 && beat_count != 4'd0)
                     || (beat_last && !(beat_count == 4'd0 && beat_index[1:0] == 2'd0)));
  assign up_valid = beat_valid || row_out_valid;
  assign up_entry = {
    row_out_data,
    beat_data,
    beat_valid ? beat_count : 4'd0,
    beat_held ? tag[v_slot] : vx_tag,
    beat_valid && beat_index == 13'd0 && beat_count != 4'd0,
    beat_valid && beat_last,
    beat_held ? handle[v_slot] : vx_handle,
    row_out_count,
    tag[row_out_slot],
    row_out_first,
    row_out_last,
    row_out_valid && lines[row_out_slot],
    v_slot,
    row_out_slot,
    batch_end
  };

  batch_skid #(
    .WIDTH (ENTRY)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (up_valid),
    .in_ready  (port_ready),
    .in_data   (up_entry),
    .out_valid (ds_valid),
    .out_ready (ds_ready),
    .out_data  (ds_entry),
    .took      (took),
    .stall     (cnt_stall)
  );

  assign port_busy = !port_ready;
  assign {ds_data, ds_vcount, ds_vtag, ds_vfirst, ds_vlast, ds_handle,
          ds_icount, ds_itag, ds_ifirst, ds_ilast, ds_ilines,
          ds_vslot, ds_islot, ds_batch_end} = ds_entry;

  // Events of the beat that left last cycle
  logic       last_vlast;
  logic       last_vslot;
  logic       last_batch_end;
  logic [7:0] last_vtag;
  logic [3:0] last_vcount;
  logic       last_ilast;
  logic       last_islot;
  logic [5:0] last_icount;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_vlast <= 1'b0;
      last_batch_end <= 1'b0;
      last_vtag <= 8'd0;
      last_ilast <= 1'b0;
      batch_inc_valid <= 1'b0;
      batch_inc_tag <= 8'd0;
      batcher_idle <= 1'b0;
    end else begin
      last_vlast <= ds_vlast;
      last_batch_end <= ds_batch_end;
      last_vtag <= ds_vtag;
      last_ilast <= ds_ilast;
      batch_inc_valid <= v_batch_start;
      batch_inc_tag <= vx_tag;
      batcher_idle <= busy == 2'b00 && !ds_valid && port_ready && !took;
    end
  end

  // Slots and counts of the beat, read only with took
  always_ff @(posedge clk) begin
    last_vslot <= ds_vslot;
    last_vcount <= ds_vcount;
    last_islot <= ds_islot;
    last_icount <= ds_icount;
  end

  assign v_depart = took && last_vlast;
  assign v_depart_slot = last_vslot;
  assign i_depart = took && last_ilast;
  assign i_depart_slot = last_islot;
  assign batch_dec_valid = took && last_batch_end;
  assign batch_dec_tag = last_vtag;
  assign cnt_vertices_inc = took ? last_vcount : 4'd0;
  assign cnt_indices_inc = took ? last_icount : 6'd0;

endmodule
