// Miter of batch_vertex_packer and its mutant

module batch_vertex_packer_miter (
  input wire rst,
  input wire scan_en,
  input wire vx_valid,
  input wire [3:0] vx_count,
  input wire [255:0] vx_data,
  input wire vx_last,
  input wire alloc_ok,
  input wire beat_go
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
    if (clk) assume ({rst, scan_en, vx_valid, vx_count, vx_data, vx_last, alloc_ok, beat_go} == $past({rst, scan_en, vx_valid, vx_count, vx_data, vx_last, alloc_ok, beat_go}));
  end

  wire gold_vx_ready;
  wire [1:0] gold_seq;
  wire gold_start;
  wire gold_empty_end;
  wire gold_batch_start;
  wire gold_waiting;
  wire gold_next_slot;
  wire [15:0] gold_next_last;
  wire gold_next_empty;
  wire gold_beat_valid;
  wire [255:0] gold_beat_data;
  wire [3:0] gold_beat_count;
  wire [12:0] gold_beat_index;
  wire gold_beat_last;
  wire gold_beat_held;
  wire mutant_vx_ready;
  wire [1:0] mutant_seq;
  wire mutant_start;
  wire mutant_empty_end;
  wire mutant_batch_start;
  wire mutant_waiting;
  wire mutant_next_slot;
  wire [15:0] mutant_next_last;
  wire mutant_next_empty;
  wire mutant_beat_valid;
  wire [255:0] mutant_beat_data;
  wire [3:0] mutant_beat_count;
  wire [12:0] mutant_beat_index;
  wire mutant_beat_last;
  wire mutant_beat_held;

  batch_vertex_packer u_gold (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .vx_valid (vx_valid),
    .vx_count (vx_count),
    .vx_data (vx_data),
    .vx_last (vx_last),
    .alloc_ok (alloc_ok),
    .beat_go (beat_go),
    .vx_ready (gold_vx_ready),
    .seq (gold_seq),
    .start (gold_start),
    .empty_end (gold_empty_end),
    .batch_start (gold_batch_start),
    .waiting (gold_waiting),
    .next_slot (gold_next_slot),
    .next_last (gold_next_last),
    .next_empty (gold_next_empty),
    .beat_valid (gold_beat_valid),
    .beat_data (gold_beat_data),
    .beat_count (gold_beat_count),
    .beat_index (gold_beat_index),
    .beat_last (gold_beat_last),
    .beat_held (gold_beat_held)
  );

  batch_vertex_packer_mutant u_mutant (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .vx_valid (vx_valid),
    .vx_count (vx_count),
    .vx_data (vx_data),
    .vx_last (vx_last),
    .alloc_ok (alloc_ok),
    .beat_go (beat_go),
    .vx_ready (mutant_vx_ready),
    .seq (mutant_seq),
    .start (mutant_start),
    .empty_end (mutant_empty_end),
    .batch_start (mutant_batch_start),
    .waiting (mutant_waiting),
    .next_slot (mutant_next_slot),
    .next_last (mutant_next_last),
    .next_empty (mutant_next_empty),
    .beat_valid (mutant_beat_valid),
    .beat_data (mutant_beat_data),
    .beat_count (mutant_beat_count),
    .beat_index (mutant_beat_index),
    .beat_last (mutant_beat_last),
    .beat_held (mutant_beat_held)
  );

  // Compare every output in every step
  always @* begin
    vx_ready_equal: assert (gold_vx_ready == mutant_vx_ready);
    seq_equal: assert (gold_seq == mutant_seq);
    start_equal: assert (gold_start == mutant_start);
    empty_end_equal: assert (gold_empty_end == mutant_empty_end);
    batch_start_equal: assert (gold_batch_start == mutant_batch_start);
    waiting_equal: assert (gold_waiting == mutant_waiting);
    next_slot_equal: assert (gold_next_slot == mutant_next_slot);
    next_last_equal: assert (gold_next_last == mutant_next_last);
    next_empty_equal: assert (gold_next_empty == mutant_next_empty);
    beat_valid_equal: assert (gold_beat_valid == mutant_beat_valid);
    beat_data_equal: assert (gold_beat_data == mutant_beat_data);
    beat_count_equal: assert (gold_beat_count == mutant_beat_count);
    beat_index_equal: assert (gold_beat_index == mutant_beat_index);
    beat_last_equal: assert (gold_beat_last == mutant_beat_last);
    beat_held_equal: assert (gold_beat_held == mutant_beat_held);
  end

endmodule
