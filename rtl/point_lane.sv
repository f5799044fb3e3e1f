// Point lane
module point_lane #(
  parameter int LANES = 8,
  parameter int DEPTH = 3,
  localparam int OB = $clog2(LANES)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             advance,

  // Point dealt to this lane
  input  logic             deal_valid,
  input  logic             deal_load,
  input  logic [1:0]       deal_slot,
  input  logic [OB-1:0]    deal_offset,
  input  logic [1:0]       deal_short,

  // Rows of the dealt window
  input  logic [2:0][23:0] slot_t0,
  input  logic [2:0]       slot_table,
  input  logic [1:0][23:0] table_full,
  input  logic [1:0][23:0] table_delta_a,
  input  logic [1:0][23:0] table_delta_b,

  // Walk steps of the window one stage later, and row mappings two stages later
  input  logic [3:0][23:0] walk_step,
  input  logic [2:0][55:0] walk_map,

  // Output queue
  input  logic             pop,
  output logic [31:0]      head,
  output logic             queue_empty,
  output logic             queue_full,
  output logic             point_ready,
  output logic             busy
);

  logic        gclk;
  logic        clock_en;
  logic        load_clk;
  logic        load_en;

  logic        load_valid;
  logic        load_load;
  logic [1:0]  load_slot;
  logic [1:0]  load_select;
  logic [23:0] load_sum;
  logic [23:0] load_carry;

  logic        walk_valid;
  logic [23:0] walk_t;
  logic [1:0]  walk_slot;
  logic [55:0] map;

  logic [23:0] row_t0;
  logic [23:0] row_full;
  logic [23:0] row_delta_a;
  logic [23:0] row_delta_b;
  logic [6:0][23:0] operand;
  logic [23:0] sum_a;
  logic [23:0] carry_a;
  logic [23:0] sum_b;
  logic [23:0] carry_b;
  logic [23:0] sum_c;
  logic [23:0] carry_c;
  logic [23:0] sum_d;
  logic [23:0] carry_d;
  logic [23:0] sum_e;
  logic [23:0] carry_e;

  logic [23:0] add_a;
  logic [23:0] add_b;
  logic [23:0] next_t;

  logic [15:0] out_u;
  logic [15:0] out_v;

  logic [DEPTH-1:0][31:0] entry;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  fill;
  logic        push;
  logic [DEPTH-1:0] entry_clk;

  // 3:2 compressor on 24-bit words, carry shifted into place
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] s;
    logic [22:0] k;
    s = a ^ b ^ c;
    k = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    compress = {s, k, 1'b0};
  endfunction

  // Map one coordinate and round it to 16 bits, clamped to [0, 1.0]. The rounding half is in the base.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] map_round(input logic [25:0] base, input logic [1:0] slope, input logic [23:0] t);
    logic [25:0] term;
    logic [25:0] sum;
    term = slope[0] ? (slope[1] ? ~{2'b00, t} : {2'b00, t}) : 26'd0;
    sum = base + term + {25'd0, slope[1] & slope[0]};
    if (sum[25]) begin
      map_round = 16'h0000;
    end else if (sum[24:8] > 17'h08000) begin
      map_round = 16'h8000;
    end else begin
      map_round = sum[23:8];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Run the lane clock while it holds or takes a point, and always in reset
  assign busy = load_valid | walk_valid | ~queue_empty;
  assign point_ready = walk_valid;
  assign clock_en = rst | pop | (advance & (deal_valid | load_valid | walk_valid));

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Select the dealt row's start and steps
  always_comb begin
    logic table_pick;
    case (deal_slot)
      2'd1: begin row_t0 = slot_t0[1]; table_pick = slot_table[1]; end
      2'd2: begin row_t0 = slot_t0[2]; table_pick = slot_table[2]; end
      default: begin row_t0 = slot_t0[0]; table_pick = slot_table[0]; end
    endcase
    row_full = table_full[table_pick];
    row_delta_a = table_delta_a[table_pick];
    row_delta_b = table_delta_b[table_pick];
  end

  // Load value t0 + offset * full - short corrections, kept in carry-save form. The corrections
  // enter as complements, and their two +1 terms ride in the free low bits of the shifted steps.
  always_comb begin
    operand = '0;
    operand[0] = row_t0;
    for (int i = 0; i < OB; i++) begin
      operand[1 + i] = deal_offset[i] ? (row_full << i) : 24'd0;
    end
    operand[2][0] = deal_short[0];
    operand[3][0] = deal_short[1];
    operand[5] = deal_short[0] ? ~row_delta_a : 24'd0;
    operand[6] = deal_short[1] ? ~row_delta_b : 24'd0;
  end

  assign {sum_a, carry_a} = compress(operand[0], operand[1], operand[2]);
  assign {sum_b, carry_b} = compress(operand[3], operand[4], operand[5]);
  assign {sum_c, carry_c} = compress(sum_a, carry_a, sum_b);
  assign {sum_d, carry_d} = compress(carry_b, operand[6], sum_c);
  assign {sum_e, carry_e} = compress(carry_c, sum_d, carry_d);

  // Load stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else if (advance) begin
      load_valid <= deal_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      load_load <= deal_load;
      load_slot <= deal_slot;
      load_select <= deal_short;
    end
  end

  // Gate the load value
  assign load_en = advance & deal_valid & deal_load;

  clock_gate u_load_gate (
    .clk     (clk),
    .en      (load_en),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_sum <= sum_e;
    load_carry <= carry_e;
  end

  // Walk register: one add per cycle, either the load value or the last point plus a step
  assign add_a = load_load ? load_sum : walk_t;
  assign add_b = load_load ? load_carry : walk_step[load_select];
  assign next_t = add_a + add_b;

  // A walking lane stays in the window's first row, so its mapping is always that of slot 0
  always_ff @(posedge gclk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (advance) begin
      walk_valid <= load_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance & load_valid) begin
      walk_t <= next_t;
      walk_slot <= load_slot;
    end
  end

  // Map to (u, v)
  always_comb begin
    case (walk_slot)
      2'd1: map = walk_map[1];
      2'd2: map = walk_map[2];
      default: map = walk_map[0];
    endcase
  end
  assign out_u = map_round(map[55:30], map[29:28], walk_t);
  assign out_v = map_round(map[27:2], map[1:0], walk_t);

  // Output queue
  assign push = advance & walk_valid;
  assign queue_empty = (fill == 3'd0);
  assign queue_full = (fill == 3'(DEPTH));
  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == 2'(i)) begin
        head = entry[i];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fill <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      fill <= fill + {2'd0, push} - {2'd0, pop};
    end
  end

  // Gate each queue entry on its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push & (write_ptr == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= {out_v, out_u};
    end
  end

endmodule
