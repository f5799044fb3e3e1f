// Batcher index packer
module batch_index_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Primitive channel
  input  logic         ix_valid,
  output logic         ix_ready,
  input  logic [5:0]   ix_count,
  input  logic [383:0] ix_data,
  input  logic [15:0]  ix_oldest,
  input  logic [15:0]  ix_newest,
  input  logic         ix_last,

  // Window tracker
  input  logic         alloc_ok,
  input  logic         flush,
  output logic [1:0]   seq,
  output logic         start,
  output logic         last_accept,
  output logic         empty_end,
  output logic         ring_has,
  output logic         ring_slot,
  output logic [15:0]  ring_min,
  output logic         ring_waits,
  output logic         partial,

  // Row to the index buffer
  input  logic         space,
  output logic         row_valid,
  output logic [255:0] row_data,
  output logic [15:0]  row_min,
  output logic [15:0]  row_max,
  output logic         row_first,
  output logic         row_last,
  output logic         row_short,
  output logic         row_slot
);

  // Two row registers: row 0 holds the oldest waiting row or the partial row, row 1 the next
  logic [1:0][255:0] rows;
  logic [1:0][15:0]  rmin;
  logic [1:0][15:0]  rmax;
  logic [5:0]   rcount [2];
  logic         rfirst [2];
  logic         rlast [2];
  logic         rvalid [2];

  logic         mid;
  logic         started;
  logic [1:0]   waits;
  logic [4:0]   fill;
  logic [16:0]  reach_high;
  logic [17:0]  reach_low;
  logic         advance;
  logic         range_clk;
  logic         reach_clk;
  logic         next_range_clk;

  logic         accept;
  logic         ringout;
  logic         flushout;
  logic         part;
  logic         group;
  logic [15:0]  group_min;
  logic [15:0]  group_max;
  logic [15:0]  cur_min;
  logic [15:0]  cur_max;
  logic         close;
  logic [6:0]   total;
  logic         full;
  logic         wt_full;
  logic         wt_end;
  logic [15:0]  join_min;
  logic [15:0]  join_max;
  logic         join_first;

  logic [255:0] low;
  logic [255:0] high;
  logic [255:0] low_rot;
  logic [255:0] high_rot;
  logic [255:0] a_data;
  logic [255:0] b_data;
  logic [255:0] out_data;
  logic [5:0]   out_keep;

  logic         a_exists;
  logic         a_done;
  logic         a_last;
  logic [5:0]   a_count;
  logic [15:0]  a_min;
  logic [15:0]  a_max;
  logic         a_first;
  logic         b_exists;
  logic [5:0]   b_count;
  logic [6:0]   a_span;
  logic [5:0]   row_count;

  function automatic logic [15:0] min16(input logic [15:0] a, input logic [15:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [15:0] max16(input logic [15:0] a, input logic [15:0] b);
    return (a > b) ? a : b;
  endfunction

  assign part = fill != 5'd0;
  assign group = ix_count != 6'd0;
  assign group_min = group ? ix_oldest : 16'hffff;
  assign group_max = group ? ix_newest : 16'h0000;
  assign cur_min = part ? rmin[0] : 16'hffff;
  assign cur_max = part ? rmax[0] : 16'h0000;

  // Take a group only with the ring empty but for the partial row, so it can write through
  assign ix_ready = alloc_ok && waits == 2'd0 && space && !flush;
  assign accept = ix_valid && ix_ready;
  assign start = ix_valid && !mid;
  assign last_accept = accept && ix_last;

  // Close the partial row before a group that would stretch it past 255 positions. The span is taken
  // to the end of the newest vertex's beat, since that whole beat must leave before the row can. The
  // bounds are kept with row 0's range, as the highest newest and lowest oldest that still fit.
  assign close = part && group
                 && ({1'b0, ix_newest | 16'd7} > reach_high || $signed({2'b00, ix_oldest}) < $signed(reach_low));
  assign total = {2'b0, fill} + {1'b0, ix_count};
  assign full = total >= 7'd32;
  assign wt_full = accept && !close && full;
  assign wt_end = accept && !close && !full && ix_last && (total != 7'd0 || started);
  assign empty_end = accept && ix_last && !started && total == 7'd0;

  assign join_min = min16(cur_min, group_min);
  assign join_max = max16(cur_max, group_max);
  assign join_first = part ? rfirst[0] : !started;

  // Rotate both halves of the group onto the row slots
  assign low = ix_data[255:0];
  assign high = {128'd0, ix_data[383:256]};
  always_comb begin
    low_rot = low;
    high_rot = high;
    if (fill[0]) begin
      low_rot = {low_rot[247:0], low_rot[255:248]};
      high_rot = {high_rot[247:0], high_rot[255:248]};
    end
    if (fill[1]) begin
      low_rot = {low_rot[239:0], low_rot[255:240]};
      high_rot = {high_rot[239:0], high_rot[255:240]};
    end
    if (fill[2]) begin
      low_rot = {low_rot[223:0], low_rot[255:224]};
      high_rot = {high_rot[223:0], high_rot[255:224]};
    end
    if (fill[3]) begin
      low_rot = {low_rot[191:0], low_rot[255:192]};
      high_rot = {high_rot[191:0], high_rot[255:192]};
    end
    if (fill[4]) begin
      low_rot = {low_rot[127:0], low_rot[255:128]};
      high_rot = {high_rot[127:0], high_rot[255:128]};
    end
  end

  // Row registers after the group
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (close) begin
        a_data[8*k +: 8] = low[8*k +: 8];
      end else if (full) begin
        a_data[8*k +: 8] = (5'(k) < fill) ? low_rot[8*k +: 8] : high_rot[8*k +: 8];
      end else begin
        a_data[8*k +: 8] = (5'(k) < fill) ? rows[0][8*k +: 8] : low_rot[8*k +: 8];
      end
      b_data[8*k +: 8] = close ? high[8*k +: 8] : high_rot[8*k +: 8];
    end
  end

  always_comb begin
    a_span = close ? {1'b0, ix_count} : total - 7'd32;
    if (close || full) begin
      a_exists = close || total > 7'd32;
      a_count = (a_span > 7'd32) ? 6'd32 : a_span[5:0];
      a_done = a_count == 6'd32 || ix_last;
      a_last = ix_last && a_span <= 7'd32;
      a_min = group_min;
      a_max = group_max;
      a_first = 1'b0;
      b_exists = a_span > 7'd32;
      b_count = 6'(a_span - 7'd32);
    end else begin
      a_exists = total != 7'd0 && !ix_last;
      a_count = total[5:0];
      a_done = 1'b0;
      a_last = 1'b0;
      a_min = join_min;
      a_max = join_max;
      a_first = join_first;
      b_exists = 1'b0;
      b_count = 6'd0;
    end
  end

  // Row to the buffer: written through on a take, else row 0
  assign ringout = waits != 2'd0 && space;
  assign flushout = flush && waits == 2'd0 && part && space;
  assign row_valid = (accept && (close || full || wt_end)) || ringout || flushout;
  assign out_keep = (wt_full || wt_end) ? {1'b0, fill} : 6'd32;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      out_data[8*k +: 8] = (6'(k) < out_keep) ? rows[0][8*k +: 8] : low_rot[8*k +: 8];
    end
    if (wt_full || wt_end) begin
      row_count = full ? 6'd32 : total[5:0];
      row_min = join_min;
      row_max = join_max;
      row_first = join_first;
      row_last = ix_last && total <= 7'd32;
    end else begin
      row_count = rcount[0];
      row_min = rmin[0];
      row_max = rmax[0];
      row_first = rfirst[0];
      row_last = rlast[0];
    end
  end

  // A short row keeps its count in slot 31, which it never uses
  assign row_short = row_count != 6'd32;
  assign row_data = {row_short ? {2'b00, row_count} : out_data[255:248], out_data[247:0]};
  assign row_slot = accept ? seq[0] : ring_slot;

  // Floor terms of the rows held here
  assign ring_has = rvalid[0] || rvalid[1];
  assign ring_min = min16(rvalid[0] ? rmin[0] : 16'hffff, rvalid[1] ? rmin[1] : 16'hffff);
  assign ring_waits = waits != 2'd0;
  assign partial = part;

  always_ff @(posedge clk) begin
    if (rst) begin
      mid <= 1'b0;
      started <= 1'b0;
      seq <= 2'd0;
      waits <= 2'd0;
      fill <= 5'd0;
      ring_slot <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        rcount[i] <= 6'd0;
        rfirst[i] <= 1'b0;
        rlast[i] <= 1'b0;
        rvalid[i] <= 1'b0;
      end
    end else if (accept) begin
      ring_slot <= seq[0];
      rvalid[0] <= a_exists;
      rcount[0] <= a_count;
      rfirst[0] <= a_first;
      rlast[0] <= a_last;
      rvalid[1] <= b_exists;
      rcount[1] <= b_count;
      rfirst[1] <= 1'b0;
      rlast[1] <= ix_last;
      waits <= {1'b0, a_exists && a_done} + {1'b0, b_exists && ix_last};
      if (a_exists && !a_done) begin
        fill <= a_count[4:0];
      end else if (b_exists && !ix_last) begin
        fill <= b_count[4:0];
      end else begin
        fill <= 5'd0;
      end
      if (ix_last) begin
        mid <= 1'b0;
        started <= 1'b0;
        seq <= seq + 2'd1;
      end else begin
        mid <= 1'b1;
        started <= started || group;
      end
    end else if (ringout) begin
      rvalid[0] <= rvalid[1];
      rcount[0] <= rcount[1];
      rfirst[0] <= rfirst[1];
      rlast[0] <= rlast[1];
      rvalid[1] <= 1'b0;
      waits <= waits - 2'd1;
    end else if (flushout) begin
      rvalid[0] <= 1'b0;
      fill <= 5'd0;
    end
  end

  // Gate the row slices
  assign advance = accept || ringout;

  for (genvar g = 0; g < 4; g++) begin : g_row
    logic advance_clk;
    logic accept_clk;

    clock_gate u_front_gate (
      .clk     (clk),
      .en      (advance),
      .scan_en (scan_en),
      .gclk    (advance_clk)
    );

    clock_gate u_back_gate (
      .clk     (clk),
      .en      (accept),
      .scan_en (scan_en),
      .gclk    (accept_clk)
    );

    always_ff @(posedge advance_clk) begin
      rows[0][64*g +: 64] <= accept ? a_data[64*g +: 64] : rows[1][64*g +: 64];
    end

    always_ff @(posedge accept_clk) begin
      rows[1][64*g +: 64] <= b_data[64*g +: 64];
    end
  end

  // Gate the row ranges and reach bounds
  clock_gate u_range_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (range_clk)
  );

  clock_gate u_reach_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (reach_clk)
  );

  clock_gate u_next_range_gate (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (next_range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (accept) begin
      rmin[0] <= a_min;
      rmax[0] <= a_max;
    end else begin
      rmin[0] <= rmin[1];
      rmax[0] <= rmax[1];
    end
  end

  always_ff @(posedge reach_clk) begin
    if (accept) begin
      reach_high <= {1'b0, a_min} + 17'd255;
      reach_low <= {2'b00, a_max | 16'd7} - 18'd255;
    end else begin
      reach_high <= {1'b0, rmin[1]} + 17'd255;
      reach_low <= {2'b00, rmax[1] | 16'd7} - 18'd255;
    end
  end

  always_ff @(posedge next_range_clk) begin
    rmin[1] <= group_min;
    rmax[1] <= group_max;
  end

endmodule
