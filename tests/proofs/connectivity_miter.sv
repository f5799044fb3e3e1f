// Miter of connectivity and its mutant

module connectivity_miter (
  input wire rst,
  input wire scan_en,
  input wire sc_valid,
  input wire [1:0] sc_kind,
  input wire [7:0] sc_tag,
  input wire sc_first,
  input wire sc_last,
  input wire sc_lines,
  input wire [6:0] sc_a_length,
  input wire sc_a_head_valid,
  input wire [15:0] sc_a_head,
  input wire [15:0] sc_a_start,
  input wire [6:0] sc_a_run,
  input wire sc_a_desc,
  input wire sc_a_tail_valid,
  input wire [15:0] sc_a_tail,
  input wire [6:0] sc_b_length,
  input wire sc_b_head_valid,
  input wire [15:0] sc_b_head,
  input wire [15:0] sc_b_start,
  input wire [6:0] sc_b_run,
  input wire sc_b_desc,
  input wire sc_b_tail_valid,
  input wire [15:0] sc_b_tail,
  input wire [15:0] sc_oldest,
  input wire [15:0] sc_newest,
  input wire seq_floor_valid,
  input wire [7:0] seq_floor_tag,
  input wire [15:0] seq_floor,
  input wire ix_ready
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
    if (clk) assume ({rst, scan_en, sc_valid, sc_kind, sc_tag, sc_first, sc_last, sc_lines, sc_a_length, sc_a_head_valid, sc_a_head, sc_a_start, sc_a_run, sc_a_desc, sc_a_tail_valid, sc_a_tail, sc_b_length, sc_b_head_valid, sc_b_head, sc_b_start, sc_b_run, sc_b_desc, sc_b_tail_valid, sc_b_tail, sc_oldest, sc_newest, seq_floor_valid, seq_floor_tag, seq_floor, ix_ready} == $past({rst, scan_en, sc_valid, sc_kind, sc_tag, sc_first, sc_last, sc_lines, sc_a_length, sc_a_head_valid, sc_a_head, sc_a_start, sc_a_run, sc_a_desc, sc_a_tail_valid, sc_a_tail, sc_b_length, sc_b_head_valid, sc_b_head, sc_b_start, sc_b_run, sc_b_desc, sc_b_tail_valid, sc_b_tail, sc_oldest, sc_newest, seq_floor_valid, seq_floor_tag, seq_floor, ix_ready}));
  end

  wire gold_sc_ready;
  wire gold_ix_valid;
  wire [5:0] gold_ix_count;
  wire [383:0] gold_ix_data;
  wire [15:0] gold_ix_oldest;
  wire [15:0] gold_ix_newest;
  wire [7:0] gold_ix_tag;
  wire gold_ix_first;
  wire gold_ix_last;
  wire gold_ix_lines;
  wire gold_wk_floor_valid;
  wire [7:0] gold_wk_floor_tag;
  wire [15:0] gold_wk_floor;
  wire gold_idle;
  wire mutant_sc_ready;
  wire mutant_ix_valid;
  wire [5:0] mutant_ix_count;
  wire [383:0] mutant_ix_data;
  wire [15:0] mutant_ix_oldest;
  wire [15:0] mutant_ix_newest;
  wire [7:0] mutant_ix_tag;
  wire mutant_ix_first;
  wire mutant_ix_last;
  wire mutant_ix_lines;
  wire mutant_wk_floor_valid;
  wire [7:0] mutant_wk_floor_tag;
  wire [15:0] mutant_wk_floor;
  wire mutant_idle;

  connectivity u_gold (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .sc_valid (sc_valid),
    .sc_kind (sc_kind),
    .sc_tag (sc_tag),
    .sc_first (sc_first),
    .sc_last (sc_last),
    .sc_lines (sc_lines),
    .sc_a_length (sc_a_length),
    .sc_a_head_valid (sc_a_head_valid),
    .sc_a_head (sc_a_head),
    .sc_a_start (sc_a_start),
    .sc_a_run (sc_a_run),
    .sc_a_desc (sc_a_desc),
    .sc_a_tail_valid (sc_a_tail_valid),
    .sc_a_tail (sc_a_tail),
    .sc_b_length (sc_b_length),
    .sc_b_head_valid (sc_b_head_valid),
    .sc_b_head (sc_b_head),
    .sc_b_start (sc_b_start),
    .sc_b_run (sc_b_run),
    .sc_b_desc (sc_b_desc),
    .sc_b_tail_valid (sc_b_tail_valid),
    .sc_b_tail (sc_b_tail),
    .sc_oldest (sc_oldest),
    .sc_newest (sc_newest),
    .seq_floor_valid (seq_floor_valid),
    .seq_floor_tag (seq_floor_tag),
    .seq_floor (seq_floor),
    .ix_ready (ix_ready),
    .sc_ready (gold_sc_ready),
    .ix_valid (gold_ix_valid),
    .ix_count (gold_ix_count),
    .ix_data (gold_ix_data),
    .ix_oldest (gold_ix_oldest),
    .ix_newest (gold_ix_newest),
    .ix_tag (gold_ix_tag),
    .ix_first (gold_ix_first),
    .ix_last (gold_ix_last),
    .ix_lines (gold_ix_lines),
    .wk_floor_valid (gold_wk_floor_valid),
    .wk_floor_tag (gold_wk_floor_tag),
    .wk_floor (gold_wk_floor),
    .idle (gold_idle)
  );

  connectivity_mutant u_mutant (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .sc_valid (sc_valid),
    .sc_kind (sc_kind),
    .sc_tag (sc_tag),
    .sc_first (sc_first),
    .sc_last (sc_last),
    .sc_lines (sc_lines),
    .sc_a_length (sc_a_length),
    .sc_a_head_valid (sc_a_head_valid),
    .sc_a_head (sc_a_head),
    .sc_a_start (sc_a_start),
    .sc_a_run (sc_a_run),
    .sc_a_desc (sc_a_desc),
    .sc_a_tail_valid (sc_a_tail_valid),
    .sc_a_tail (sc_a_tail),
    .sc_b_length (sc_b_length),
    .sc_b_head_valid (sc_b_head_valid),
    .sc_b_head (sc_b_head),
    .sc_b_start (sc_b_start),
    .sc_b_run (sc_b_run),
    .sc_b_desc (sc_b_desc),
    .sc_b_tail_valid (sc_b_tail_valid),
    .sc_b_tail (sc_b_tail),
    .sc_oldest (sc_oldest),
    .sc_newest (sc_newest),
    .seq_floor_valid (seq_floor_valid),
    .seq_floor_tag (seq_floor_tag),
    .seq_floor (seq_floor),
    .ix_ready (ix_ready),
    .sc_ready (mutant_sc_ready),
    .ix_valid (mutant_ix_valid),
    .ix_count (mutant_ix_count),
    .ix_data (mutant_ix_data),
    .ix_oldest (mutant_ix_oldest),
    .ix_newest (mutant_ix_newest),
    .ix_tag (mutant_ix_tag),
    .ix_first (mutant_ix_first),
    .ix_last (mutant_ix_last),
    .ix_lines (mutant_ix_lines),
    .wk_floor_valid (mutant_wk_floor_valid),
    .wk_floor_tag (mutant_wk_floor_tag),
    .wk_floor (mutant_wk_floor),
    .idle (mutant_idle)
  );

  // Compare every output in every step
  always @* begin
    sc_ready_equal: assert (gold_sc_ready == mutant_sc_ready);
    ix_valid_equal: assert (gold_ix_valid == mutant_ix_valid);
    ix_count_equal: assert (gold_ix_count == mutant_ix_count);
    ix_data_equal: assert (gold_ix_data == mutant_ix_data);
    ix_oldest_equal: assert (gold_ix_oldest == mutant_ix_oldest);
    ix_newest_equal: assert (gold_ix_newest == mutant_ix_newest);
    ix_tag_equal: assert (gold_ix_tag == mutant_ix_tag);
    ix_first_equal: assert (gold_ix_first == mutant_ix_first);
    ix_last_equal: assert (gold_ix_last == mutant_ix_last);
    ix_lines_equal: assert (gold_ix_lines == mutant_ix_lines);
    wk_floor_valid_equal: assert (gold_wk_floor_valid == mutant_wk_floor_valid);
    wk_floor_tag_equal: assert (gold_wk_floor_tag == mutant_wk_floor_tag);
    wk_floor_equal: assert (gold_wk_floor == mutant_wk_floor);
    idle_equal: assert (gold_idle == mutant_idle);
  end

endmodule
