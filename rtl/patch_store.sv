// Patch store
module patch_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,
  output logic         fr_valid,
  input  logic         fr_ready,
  output logic [255:0] fr_data,
  output logic [7:0]   fr_tag,
  output logic         st_ce,
  output logic         st_we,
  output logic [7:0]   st_addr,
  output logic [255:0] st_wd,
  input  logic [255:0] st_rd,
  input  logic         batch_inc_valid,
  input  logic [7:0]   batch_inc_tag,
  input  logic         batch_dec_valid,
  input  logic [7:0]   batch_dec_tag,
  input  logic         patch_done_valid,
  input  logic [7:0]   patch_done_tag,
  output logic         store_empty,
  output logic         store_full,
  output logic         entry_retired
);

  localparam int DEPTH = tess_pkg::STORE_DEPTH;

  // Pointers carry one wrap bit
  logic [8:0]   tail;
  logic [8:0]   fetch;
  logic [8:0]   head;
  logic [8:0]   tail_next;
  logic [8:0]   head_next;

  logic         unfetched;
  logic         read_now;
  logic         accept;
  logic         bypass;
  logic         retire;

  // Read in flight, data valid this cycle
  logic         inflight;
  logic [7:0]   inflight_tag;

  // Output queue, two entries
  logic         out_valid;
  logic [255:0] out_data;
  logic [7:0]   out_tag;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic [7:0]   spare_tag;
  logic         pop;
  logic         push;
  logic [255:0] push_data;
  logic [7:0]   push_tag;
  logic         out_open;
  logic         out_load;
  logic         spare_load;
  logic         out_clk;
  logic         spare_clk;

  // Batch events, registered at the boundary
  logic         inc_valid;
  logic [7:0]   inc_tag;
  logic         dec_valid;
  logic [7:0]   dec_tag;
  logic         done_valid;
  logic [7:0]   done_tag;

  // Entry state
  logic [7:0]   entry_count [DEPTH];
  logic         entry_done [DEPTH];
  logic         entry_free [DEPTH];
  logic         entry_inc [DEPTH];
  logic         entry_dec [DEPTH];
  logic [7:0]   inc_count;
  logic [7:0]   dec_count;
  logic         same_tag;

  // Schedule the port, a fetch read wins over a write
  assign unfetched = tail != fetch;
  assign read_now = unfetched & ~spare_valid & ~(out_valid & inflight);
  assign rec_ready = ~store_full & ~read_now;
  assign accept = rec_valid & rec_ready;

  assign st_ce = read_now | accept;
  assign st_we = ~read_now;
  assign st_addr = read_now ? fetch[7:0] : tail[7:0];
  assign st_wd = rec_data;

  // Send a record straight on when nothing older waits
  assign pop = out_valid & fr_ready;
  assign bypass = accept & ~unfetched & ~inflight & (~spare_valid | pop);

  assign push = inflight | bypass;
  assign push_data = inflight ? st_rd : rec_data;
  assign push_tag = inflight ? inflight_tag : tail[7:0];

  assign out_open = ~out_valid | pop;
  assign out_load = out_open & (spare_valid | push);
  assign spare_load = push & ~(out_open & ~spare_valid);

  // Retire the head entry once its batches and beats have left
  assign retire = ~store_empty & entry_done[head[7:0]] & (entry_count[head[7:0]] == 8'd0);

  assign entry_retired = retire;

  assign tail_next = tail + {8'd0, accept};
  assign head_next = head + {8'd0, retire};

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      fetch <= '0;
      head <= '0;
      store_empty <= 1'b1;
      store_full <= 1'b0;
      inflight <= 1'b0;
      inflight_tag <= '0;
    end else begin
      tail <= tail_next;
      fetch <= fetch + {8'd0, read_now | bypass};
      head <= head_next;
      store_empty <= tail_next == head_next;
      store_full <= (tail_next[8] != head_next[8]) & (tail_next[7:0] == head_next[7:0]);
      inflight <= read_now;
      inflight_tag <= fetch[7:0];
    end
  end

  // Update the output queue
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= out_open ? (spare_valid | push) : 1'b1;
      spare_valid <= out_open ? (spare_valid & push) : (spare_valid | push);
    end
  end

  // Gate the tags, open during reset
  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load | rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_load | rst),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_tag <= '0;
    end else begin
      out_tag <= spare_valid ? spare_tag : push_tag;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (rst) begin
      spare_tag <= '0;
    end else begin
      spare_tag <= push_tag;
    end
  end

  // Gate the records in 64-bit slices
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic out_slice_clk;
    logic spare_slice_clk;

    clock_gate u_out_gate (
      .clk     (clk),
      .en      (out_load),
      .scan_en (scan_en),
      .gclk    (out_slice_clk)
    );

    clock_gate u_spare_gate (
      .clk     (clk),
      .en      (spare_load),
      .scan_en (scan_en),
      .gclk    (spare_slice_clk)
    );

    // Register the macro read data in the cycle after the read
    always_ff @(posedge out_slice_clk) begin
      out_data[64*k +: 64] <= spare_valid ? spare_data[64*k +: 64] : push_data[64*k +: 64];
    end

    always_ff @(posedge spare_slice_clk) begin
      spare_data[64*k +: 64] <= push_data[64*k +: 64];
    end
  end

  assign fr_valid = out_valid;
  assign fr_data = out_data;
  assign fr_tag = out_tag;

  // Register the batch events
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid <= 1'b0;
      inc_tag <= '0;
      dec_valid <= 1'b0;
      dec_tag <= '0;
      done_valid <= 1'b0;
      done_tag <= '0;
    end else begin
      inc_valid <= batch_inc_valid;
      inc_tag <= batch_inc_tag;
      dec_valid <= batch_dec_valid;
      dec_tag <= batch_dec_tag;
      done_valid <= patch_done_valid;
      done_tag <= patch_done_tag;
    end
  end

  // Count batches with one shared adder per event, so each entry only selects its next value
  assign inc_count = entry_count[inc_tag] + 8'd1;
  assign dec_count = entry_count[dec_tag] - 8'd1;
  assign same_tag = inc_tag == dec_tag;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_free[i] = retire & (head[7:0] == 8'(i));
      entry_inc[i] = inc_valid & (inc_tag == 8'(i)) & ~(dec_valid & same_tag);
      entry_dec[i] = dec_valid & (dec_tag == 8'(i)) & ~(inc_valid & same_tag);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        entry_count[i] <= '0;
        entry_done[i] <= 1'b0;
      end else begin
        if (entry_inc[i]) begin
          entry_count[i] <= inc_count;
        end else if (entry_dec[i]) begin
          entry_count[i] <= dec_count;
        end

        if (entry_free[i]) begin
          entry_done[i] <= 1'b0;
        end else if (done_valid & (done_tag == 8'(i))) begin
          entry_done[i] <= 1'b1;
        end
      end
    end
  end

endmodule
