// Miter of batch_index_packer and its mutant

module batch_index_packer_miter (
  input wire rst,
  input wire scan_en,
  input wire ix_valid,
  input wire [5:0] ix_count,
  input wire [383:0] ix_data,
  input wire [15:0] ix_oldest,
  input wire [15:0] ix_newest,
  input wire ix_last,
  input wire alloc_ok,
  input wire flush,
  input wire space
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
    if (clk) assume ({rst, scan_en, ix_valid, ix_count, ix_data, ix_oldest, ix_newest, ix_last, alloc_ok, flush, space} == $past({rst, scan_en, ix_valid, ix_count, ix_data, ix_oldest, ix_newest, ix_last, alloc_ok, flush, space}));
  end

  wire gold_ix_ready;
  wire [1:0] gold_seq;
  wire gold_start;
  wire gold_last_accept;
  wire gold_empty_end;
  wire gold_ring_has;
  wire gold_ring_slot;
  wire [15:0] gold_ring_min;
  wire gold_ring_waits;
  wire gold_partial;
  wire gold_row_valid;
  wire [255:0] gold_row_data;
  wire [15:0] gold_row_min;
  wire [15:0] gold_row_max;
  wire gold_row_first;
  wire gold_row_last;
  wire gold_row_short;
  wire gold_row_slot;
  wire mutant_ix_ready;
  wire [1:0] mutant_seq;
  wire mutant_start;
  wire mutant_last_accept;
  wire mutant_empty_end;
  wire mutant_ring_has;
  wire mutant_ring_slot;
  wire [15:0] mutant_ring_min;
  wire mutant_ring_waits;
  wire mutant_partial;
  wire mutant_row_valid;
  wire [255:0] mutant_row_data;
  wire [15:0] mutant_row_min;
  wire [15:0] mutant_row_max;
  wire mutant_row_first;
  wire mutant_row_last;
  wire mutant_row_short;
  wire mutant_row_slot;

  batch_index_packer u_gold (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .ix_valid (ix_valid),
    .ix_count (ix_count),
    .ix_data (ix_data),
    .ix_oldest (ix_oldest),
    .ix_newest (ix_newest),
    .ix_last (ix_last),
    .alloc_ok (alloc_ok),
    .flush (flush),
    .space (space),
    .ix_ready (gold_ix_ready),
    .seq (gold_seq),
    .start (gold_start),
    .last_accept (gold_last_accept),
    .empty_end (gold_empty_end),
    .ring_has (gold_ring_has),
    .ring_slot (gold_ring_slot),
    .ring_min (gold_ring_min),
    .ring_waits (gold_ring_waits),
    .partial (gold_partial),
    .row_valid (gold_row_valid),
    .row_data (gold_row_data),
    .row_min (gold_row_min),
    .row_max (gold_row_max),
    .row_first (gold_row_first),
    .row_last (gold_row_last),
    .row_short (gold_row_short),
    .row_slot (gold_row_slot)
  );

  batch_index_packer_mutant u_mutant (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .ix_valid (ix_valid),
    .ix_count (ix_count),
    .ix_data (ix_data),
    .ix_oldest (ix_oldest),
    .ix_newest (ix_newest),
    .ix_last (ix_last),
    .alloc_ok (alloc_ok),
    .flush (flush),
    .space (space),
    .ix_ready (mutant_ix_ready),
    .seq (mutant_seq),
    .start (mutant_start),
    .last_accept (mutant_last_accept),
    .empty_end (mutant_empty_end),
    .ring_has (mutant_ring_has),
    .ring_slot (mutant_ring_slot),
    .ring_min (mutant_ring_min),
    .ring_waits (mutant_ring_waits),
    .partial (mutant_partial),
    .row_valid (mutant_row_valid),
    .row_data (mutant_row_data),
    .row_min (mutant_row_min),
    .row_max (mutant_row_max),
    .row_first (mutant_row_first),
    .row_last (mutant_row_last),
    .row_short (mutant_row_short),
    .row_slot (mutant_row_slot)
  );

  // Compare every output in every step
  always @* begin
    ix_ready_equal: assert (gold_ix_ready == mutant_ix_ready);
    seq_equal: assert (gold_seq == mutant_seq);
    start_equal: assert (gold_start == mutant_start);
    last_accept_equal: assert (gold_last_accept == mutant_last_accept);
    empty_end_equal: assert (gold_empty_end == mutant_empty_end);
    ring_has_equal: assert (gold_ring_has == mutant_ring_has);
    ring_slot_equal: assert (gold_ring_slot == mutant_ring_slot);
    ring_min_equal: assert (gold_ring_min == mutant_ring_min);
    ring_waits_equal: assert (gold_ring_waits == mutant_ring_waits);
    partial_equal: assert (gold_partial == mutant_partial);
    row_valid_equal: assert (gold_row_valid == mutant_row_valid);
    row_data_equal: assert (gold_row_data == mutant_row_data);
    row_min_equal: assert (gold_row_min == mutant_row_min);
    row_max_equal: assert (gold_row_max == mutant_row_max);
    row_first_equal: assert (gold_row_first == mutant_row_first);
    row_last_equal: assert (gold_row_last == mutant_row_last);
    row_short_equal: assert (gold_row_short == mutant_row_short);
    row_slot_equal: assert (gold_row_slot == mutant_row_slot);
  end

endmodule
