// Miter of batch_index_buffer and its mutant

module batch_index_buffer_miter (
  input wire rst,
  input wire scan_en,
  input wire row_valid,
  input wire [255:0] row_data,
  input wire [15:0] row_min,
  input wire [15:0] row_max,
  input wire row_first,
  input wire row_last,
  input wire row_short,
  input wire row_slot,
  input wire [31:0] sent,
  input wire take,
  input wire [511:0] ib_rd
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
    if (clk) assume ({rst, scan_en, row_valid, row_data, row_min, row_max, row_first, row_last, row_short, row_slot, sent, take, ib_rd} == $past({rst, scan_en, row_valid, row_data, row_min, row_max, row_first, row_last, row_short, row_slot, sent, take, ib_rd}));
  end

  wire gold_space;
  wire gold_out_valid;
  wire [255:0] gold_out_data;
  wire [5:0] gold_out_count;
  wire gold_out_first;
  wire gold_out_last;
  wire gold_out_slot;
  wire [1:0] gold_front_has;
  wire [31:0] gold_front_min;
  wire [1:0] gold_ib_ce;
  wire [1:0] gold_ib_we;
  wire [11:0] gold_ib_addr;
  wire [511:0] gold_ib_wd;
  wire mutant_space;
  wire mutant_out_valid;
  wire [255:0] mutant_out_data;
  wire [5:0] mutant_out_count;
  wire mutant_out_first;
  wire mutant_out_last;
  wire mutant_out_slot;
  wire [1:0] mutant_front_has;
  wire [31:0] mutant_front_min;
  wire [1:0] mutant_ib_ce;
  wire [1:0] mutant_ib_we;
  wire [11:0] mutant_ib_addr;
  wire [511:0] mutant_ib_wd;

  batch_index_buffer u_gold (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .row_valid (row_valid),
    .row_data (row_data),
    .row_min (row_min),
    .row_max (row_max),
    .row_first (row_first),
    .row_last (row_last),
    .row_short (row_short),
    .row_slot (row_slot),
    .sent (sent),
    .take (take),
    .ib_rd (ib_rd),
    .space (gold_space),
    .out_valid (gold_out_valid),
    .out_data (gold_out_data),
    .out_count (gold_out_count),
    .out_first (gold_out_first),
    .out_last (gold_out_last),
    .out_slot (gold_out_slot),
    .front_has (gold_front_has),
    .front_min (gold_front_min),
    .ib_ce (gold_ib_ce),
    .ib_we (gold_ib_we),
    .ib_addr (gold_ib_addr),
    .ib_wd (gold_ib_wd)
  );

  batch_index_buffer_mutant u_mutant (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .row_valid (row_valid),
    .row_data (row_data),
    .row_min (row_min),
    .row_max (row_max),
    .row_first (row_first),
    .row_last (row_last),
    .row_short (row_short),
    .row_slot (row_slot),
    .sent (sent),
    .take (take),
    .ib_rd (ib_rd),
    .space (mutant_space),
    .out_valid (mutant_out_valid),
    .out_data (mutant_out_data),
    .out_count (mutant_out_count),
    .out_first (mutant_out_first),
    .out_last (mutant_out_last),
    .out_slot (mutant_out_slot),
    .front_has (mutant_front_has),
    .front_min (mutant_front_min),
    .ib_ce (mutant_ib_ce),
    .ib_we (mutant_ib_we),
    .ib_addr (mutant_ib_addr),
    .ib_wd (mutant_ib_wd)
  );

  // Compare every output in every step
  always @* begin
    space_equal: assert (gold_space == mutant_space);
    out_valid_equal: assert (gold_out_valid == mutant_out_valid);
    out_data_equal: assert (gold_out_data == mutant_out_data);
    out_count_equal: assert (gold_out_count == mutant_out_count);
    out_first_equal: assert (gold_out_first == mutant_out_first);
    out_last_equal: assert (gold_out_last == mutant_out_last);
    out_slot_equal: assert (gold_out_slot == mutant_out_slot);
    front_has_equal: assert (gold_front_has == mutant_front_has);
    front_min_equal: assert (gold_front_min == mutant_front_min);
    ib_ce_equal: assert (gold_ib_ce == mutant_ib_ce);
    ib_we_equal: assert (gold_ib_we == mutant_ib_we);
    ib_addr_equal: assert (gold_ib_addr == mutant_ib_addr);
    ib_wd_equal: assert (gold_ib_wd == mutant_ib_wd);
  end

endmodule
