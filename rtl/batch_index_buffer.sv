// Batcher index buffer
module batch_index_buffer #(
  parameter int ROWS = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Rows from the packer
  input  logic              row_valid,
  input  logic [255:0]      row_data,
  input  logic [15:0]       row_min,
  input  logic [15:0]       row_max,
  input  logic              row_first,
  input  logic              row_last,
  input  logic              row_short,
  input  logic              row_slot,
  output logic              space,

  // Vertices of each patch slot that have entered the port
  input  logic [1:0][15:0]  sent,

  // Index field of the beat
  input  logic              take,
  output logic              out_valid,
  output logic [255:0]      out_data,
  output logic [5:0]        out_count,
  output logic              out_first,
  output logic              out_last,
  output logic              out_slot,

  // Lowest position named by each patch slot's waiting rows
  output logic [1:0]        front_has,
  output logic [1:0][15:0]  front_min,

  // Index macros
  output logic [1:0]        ib_ce,
  output logic [1:0]        ib_we,
  output logic [11:0]       ib_addr,
  output logic [511:0]      ib_wd,
  input  logic [511:0]      ib_rd
);

  localparam int AW = $clog2(ROWS);

  // The row pointers wrap by overflow
  if (ROWS != (1 << AW)) begin : g_rows_check
    $error("batch_index_buffer: ROWS must be a power of two");
  end

  // Row information, oldest at the head
  logic [15:0]   e_max [ROWS];
  logic [15:0]   e_suffix [ROWS];
  logic          e_slot [ROWS];
  logic          e_short [ROWS];
  logic          e_first [ROWS];
  logic          e_last [ROWS];
  logic          e_macro [ROWS];
  logic          e_valid [ROWS];

  logic [AW-1:0] head;
  logic [AW:0]   count;
  logic [AW-1:0] first_index [2];
  logic [AW:0]   slot_count [2];
  logic [5:0]    write_pointer [2];
  logic [5:0]    read_pointer [2];
  logic          pending;
  logic          pending_macro;

  logic          pop;
  logic [AW-1:0] next;
  logic [AW-1:0] candidate;
  logic          candidate_exists;
  logic          read_now;
  logic          read_macro;
  logic [5:0]    read_address;
  logic          write_macro;
  logic [AW-1:0] tail;
  logic [AW:0]   count_next;
  logic [AW:0]   remaining [2];
  logic [255:0]  word;

  assign pop = take && pending;
  assign next = head + AW'(1);
  assign tail = head + count[AW-1:0];

  // Read the next row once every vertex it names has entered the port
  assign candidate = pop ? next : head;
  assign candidate_exists = pop ? (count > (AW+1)'(1)) : (count != '0);
  assign read_now = candidate_exists && (e_max[candidate] < sent[e_slot[candidate]]);
  assign read_macro = e_macro[candidate];
  assign read_address = read_pointer[read_macro]
                        + {5'd0, pop && e_macro[head] == read_macro};

  // Write each row to the macro that is not being read
  assign write_macro = read_now ? !read_macro : 1'b0;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ib_we[m] = row_valid && write_macro == 1'(m);
      ib_ce[m] = ib_we[m] || (read_now && read_macro == 1'(m));
      ib_addr[6*m +: 6] = ib_we[m] ? write_pointer[m] : read_address;
    end
  end
  assign ib_wd = {row_data, row_data};

  // Index field from the row read last cycle
  assign word = pending_macro ? ib_rd[511:256] : ib_rd[255:0];
  assign out_valid = pending;
  assign out_data = pending ? word : 256'd0;
  assign out_count = !pending ? 6'd0 : e_short[head] ? word[253:248] : 6'd32;
  assign out_first = pending && e_first[head];
  assign out_last = pending && e_last[head];
  assign out_slot = e_slot[head];

  // Floor of each patch slot from its oldest entry
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      front_has[s] = slot_count[s] != '0;
      front_min[s] = e_suffix[first_index[s]];
      remaining[s] = slot_count[s] - {{AW{1'b0}}, pop && e_slot[head] == 1'(s)};
    end
  end

  assign count_next = count - {{AW{1'b0}}, pop} + {{AW{1'b0}}, row_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      count <= '0;
      pending <= 1'b0;
      pending_macro <= 1'b0;
      space <= 1'b0;
      for (int i = 0; i < ROWS; i++) begin
        e_slot[i] <= 1'b0;
        e_macro[i] <= 1'b0;
        e_valid[i] <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        first_index[s] <= '0;
        slot_count[s] <= '0;
        write_pointer[s] <= 6'd0;
        read_pointer[s] <= 6'd0;
      end
    end else begin
      pending <= read_now;
      pending_macro <= read_macro;
      space <= count_next < (AW+1)'(ROWS);
      count <= count_next;

      // Retire the head row
      if (pop) begin
        head <= next;
        e_valid[head] <= 1'b0;
        read_pointer[e_macro[head]] <= read_pointer[e_macro[head]] + 6'd1;
        first_index[e_slot[head]] <= next;
      end

      // Append a row
      if (row_valid) begin
        e_slot[tail] <= row_slot;
        e_macro[tail] <= write_macro;
        e_valid[tail] <= 1'b1;
        write_pointer[write_macro] <= write_pointer[write_macro] + 6'd1;
        if (remaining[row_slot] == '0) begin
          first_index[row_slot] <= tail;
        end
      end

      for (int s = 0; s < 2; s++) begin
        slot_count[s] <= remaining[s] + {{AW{1'b0}}, row_valid && row_slot == 1'(s)};
      end
    end
  end

  // Lower the suffix minimum of the slot's older entries, then append a row
  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int i = 0; i < ROWS; i++) begin
        if (e_valid[i] && e_slot[i] == row_slot && row_min < e_suffix[i]) begin
          e_suffix[i] <= row_min;
        end
      end
      e_max[tail] <= row_max;
      e_suffix[tail] <= row_min;
      e_short[tail] <= row_short;
      e_first[tail] <= row_first;
      e_last[tail] <= row_last;
    end
  end

endmodule
