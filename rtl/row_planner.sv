// Row planner
module row_planner #(
  parameter int CMDS = 8,
  localparam int QB = $clog2(CMDS)
) (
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
  input  logic [21:0]  pd_third,
  input  logic [1:0]   pd_third_rem,

  // Reuse cache banks
  output logic [3:0]   rc_ce,
  output logic [3:0]   rc_we,
  output logic [31:0]  rc_addr,
  output logic [255:0] rc_wd,
  input  logic [255:0] rc_rd,

  // Lane rows to the dealer
  output logic         row_valid,
  input  logic         row_space,
  output logic [6:0]   row_points,
  output logic [6:0]   row_short_a,
  output logic [6:0]   row_short_b,
  output logic [4:0]   row_table,
  output logic         row_first,
  output logic         row_last,
  output logic [23:0]  row_t0,
  output logic [23:0]  row_full,
  output logic [23:0]  row_delta_a,
  output logic [23:0]  row_delta_b,
  output logic [55:0]  row_map,
  output logic         row_wait,
  output logic         resend_hold,
  output logic         resend_clear,

  // Resent corners and patch bounds to the vertex merge
  output logic [1:0]   resend_push,
  output logic [1:0][43:0] resend_data,
  input  logic         resend_space,
  output logic         patch_open,
  output logic [40:0]  patch_info,
  output logic         patch_grow,
  output logic         patch_close,
  output logic [15:0]  patch_length,
  input  logic         patch_space,

  // Strip commands
  output logic         sc_valid,
  input  logic         sc_ready,
  output logic [1:0]   sc_kind,
  output logic [7:0]   sc_tag,
  output logic         sc_first,
  output logic         sc_last,
  output logic         sc_lines,
  output logic [6:0]   sc_a_length,
  output logic         sc_a_head_valid,
  output logic [15:0]  sc_a_head,
  output logic [15:0]  sc_a_start,
  output logic [6:0]   sc_a_run,
  output logic         sc_a_desc,
  output logic         sc_a_tail_valid,
  output logic [15:0]  sc_a_tail,
  output logic [6:0]   sc_b_length,
  output logic         sc_b_head_valid,
  output logic [15:0]  sc_b_head,
  output logic [15:0]  sc_b_start,
  output logic [6:0]   sc_b_run,
  output logic         sc_b_desc,
  output logic         sc_b_tail_valid,
  output logic [15:0]  sc_b_tail,
  output logic [15:0]  sc_oldest,
  output logic [15:0]  sc_newest,
  output logic         seq_floor_valid,
  output logic [7:0]   seq_floor_tag,
  output logic [15:0]  seq_floor,

  output logic         idle
);

  localparam logic [23:0] ONE = 24'h800000;
  localparam logic [23:0] HALF_LSB = 24'd128;
  localparam logic [6:0]  NONE = 7'h7f;
  localparam logic [23:0] ONE_THIRD = 24'h2aaaaa;

  localparam logic [2:0] OP_ROW = 3'd0;
  localparam logic [2:0] OP_REUSE = 3'd1;
  localparam logic [2:0] OP_STITCH = 3'd2;
  localparam logic [2:0] OP_LINE = 3'd3;
  localparam logic [2:0] OP_CULL = 3'd4;

  localparam logic [1:0] FROM_NEXT = 2'd0;
  localparam logic [1:0] FROM_START = 2'd1;
  localparam logic [1:0] FROM_CENTER = 2'd2;
  localparam logic [1:0] FROM_CACHE = 2'd0;
  localparam logic [1:0] FROM_NEAR = 2'd1;
  localparam logic [1:0] FROM_INNER = 2'd2;

  localparam logic [2:0] PUT_START = 3'd1;
  localparam logic [2:0] PUT_NEAR = 3'd2;
  localparam logic [2:0] PUT_INNER = 3'd3;
  localparam logic [2:0] PUT_CENTER = 3'd4;
  localparam logic [2:0] PUT_CACHE = 3'd5;

  localparam logic [1:0] CMD_STRIP = 2'd0;
  localparam logic [1:0] CMD_LINE = 2'd1;
  localparam logic [1:0] CMD_EMPTY = 2'd2;
  localparam logic [1:0] CMD_LIST = 2'd3;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] e;
    logic [5:0] r;
  } op_t;

  typedef struct packed {
    logic       read_e;
    logic       read_z;
    logic [1:0] bank;
    logic [5:0] ring;
  } fetch_t;

  typedef struct packed {
    logic [15:0] pos;
    logic [15:0] u;
    logic [15:0] v;
  } corner_t;

  typedef struct packed {
    logic [6:0]  length;
    logic        head_valid;
    logic [15:0] head;
    logic [15:0] start;
    logic [6:0]  run;
    logic        desc;
    logic        tail_valid;
    logic [15:0] tail;
  } list_t;

  // Everything the planner needs of one operation
  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  e;
    logic [5:0]  r;
    logic        first_op;
    logic        row_sent;
    logic        last_op;
    logic        last_cmd;
    logic        last_wedge;
    logic        quad;
    logic [6:0]  points;
    logic        tail_corner;
    logic [6:0]  short_a;
    logic [6:0]  short_b;
    logic [2:0]  factor;
    logic [23:0] t0;
    logic [55:0] map;
    logic [31:0] first_uv;
    logic [31:0] last_uv;
    logic [3:0]  check;
    logic        z1_alias;
    logic [1:0]  src_e;
    logic [1:0]  src_e1;
    logic [1:0]  src_z;
    logic        src_z1;
    logic [1:0]  canon_e;
    logic [1:0]  canon_z;
    logic [1:0]  canon_one;
    logic [1:0]  put_first;
    logic [2:0]  put_last;
    logic [1:0]  canon_first;
    logic [1:0]  canon_last;
    logic [1:0]  bank_last;
    logic        mark_row0;
    logic        mark_row1;
    logic        more_after;
    logic        next_reuse;
    logic        nu_ge_nv;
    logic [6:0]  alpha;
  } plan_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [7:0]  tag;
    logic        first;
    logic        last;
    logic        lines;
    list_t       a;
    list_t       b;
    logic [15:0] oldest;
    logic [15:0] newest;
  } command_t;

  // Descriptor of the patch being walked
  logic [1:0]        desc_domain;
  logic [7:0]        desc_tag;
  logic [31:0]       desc_handle;
  logic [5:0][6:0]   fn;
  logic [5:0][23:0]  fl;
  logic [5:0][23:0]  fsa;
  logic [5:0][23:0]  fsb;

  // Patch shape
  typedef struct packed {
    logic       quad;
    logic       triangle;
    logic       iso;
    logic       culled;
    logic [5:0] rings;
    logic       fill;
    logic       horiz;
    logic       equal;
    logic       nu_ge_nv;
    logic [1:0] fill_wedge;
    logic [1:0] last_wedge;
    logic       last_rows;
    logic [6:0] lines;
  } shape_t;

  shape_t shape;
  shape_t shape_in;

  // Operation pipeline: the fetch stage reads the cache for its operation, the ring stage
  // computes its geometry, and the plan stage holds it for the planner.
  logic   fetch_valid;
  op_t    fetch_op;
  logic   fetch_inner;
  fetch_t fetch_info;
  logic   ring_valid;
  op_t    ring_op;
  fetch_t ring_info;
  logic   plan_valid;
  plan_t  plan;
  corner_t read_e;
  corner_t read_z;

  // Table of the ring stage's row, and the short slots of the two inner tables
  logic [2:0]  ring_factor;
  logic [6:0]  slot_a_a;
  logic [6:0]  slot_b_a;
  logic [6:0]  slot_a_b;
  logic [6:0]  slot_b_b;

  // Ring values of the ring stage: table positions at r, r + 1 and n - r
  logic [23:0] lo_a;
  logic [23:0] next_a;
  logic [23:0] hi_a;
  logic [23:0] lo_b;
  logic [23:0] next_b;
  logic [23:0] hi_b;
  logic [23:0] third;
  logic [1:0]  third_rem;

  // Third of the inside factor's full step, for triangles
  logic [21:0] step_third;
  logic [1:0]  step_third_rem;

  logic  advance;
  logic  plan_may_row;
  logic  taken;
  logic  early_row;
  logic  accept;
  op_t   op1_in;
  op_t   op2_in;
  logic  op1_valid_in;
  logic  op2_valid_in;
  op_t   next_fetch;
  logic  next_fetch_valid;
  fetch_t next_info;
  fetch_t op2_info;
  plan_t geometry;
  plan_t op0_plan;
  fetch_t read_pick;
  logic  read_pick_valid;
  logic [1:0] read_bank;

  // Factor short slots
  function automatic logic [6:0] slot_a(input logic [6:0] n);
    if (n < 7'd2) begin
      slot_a = NONE;
    end else if (n[0]) begin
      slot_a = (n - 7'd3) >> 1;
    end else begin
      slot_a = (n >> 1) - 7'd1;
    end
  endfunction

  function automatic logic [6:0] slot_b(input logic [6:0] n);
    if (n < 7'd2) begin
      slot_b = NONE;
    end else if (n[0]) begin
      slot_b = (n + 7'd1) >> 1;
    end else begin
      slot_b = n >> 1;
    end
  endfunction

  // Step kinds: 0 full, 1 short a, 2 short b, 3 whole edge. Slot a is 0 for 2 and 3 segments,
  // slot a is 1 for 4 and 5 and slot b is 1 for 2; the last step is short b for 2 and 3.
  function automatic logic [1:0] kind_first(input logic [6:0] n);
    kind_first = (n == 7'd1) ? 2'd3 : (((n == 7'd2) | (n == 7'd3)) ? 2'd1 : 2'd0);
  endfunction

  function automatic logic [1:0] kind_second(input logic [6:0] n);
    kind_second = (n == 7'd2) ? 2'd2 : (((n == 7'd4) | (n == 7'd5)) ? 2'd1 : 2'd0);
  endfunction

  function automatic logic [1:0] kind_last(input logic [6:0] n);
    kind_last = (n == 7'd1) ? 2'd3 : (((n == 7'd2) | (n == 7'd3)) ? 2'd2 : 2'd0);
  endfunction

  function automatic logic [23:0] step_of(input logic [1:0] kind, input logic [23:0] full,
                                          input logic [23:0] short_a, input logic [23:0] short_b);
    case (kind)
      2'd1: step_of = short_a;
      2'd2: step_of = short_b;
      2'd3: step_of = ONE;
      default: step_of = full;
    endcase
  endfunction

  // Factor fields by index; indexes past the last factor read the last one
  function automatic logic [6:0] factor_n(input logic [5:0][6:0] a, input logic [2:0] i);
    case (i)
      3'd0: factor_n = a[0];
      3'd1: factor_n = a[1];
      3'd2: factor_n = a[2];
      3'd3: factor_n = a[3];
      3'd4: factor_n = a[4];
      default: factor_n = a[5];
    endcase
  endfunction

  function automatic logic [23:0] factor_word(input logic [5:0][23:0] a, input logic [2:0] i);
    case (i)
      3'd0: factor_word = a[0];
      3'd1: factor_word = a[1];
      3'd2: factor_word = a[2];
      3'd3: factor_word = a[3];
      3'd4: factor_word = a[4];
      default: factor_word = a[5];
    endcase
  endfunction

  // Round a table position to 16 bits; bits below the rounding half do not matter
  function automatic logic [15:0] round16(input logic [23:7] x);
    round16 = x[23:8] + {15'd0, x[7]};
  endfunction

  function automatic logic [25:0] widen(input logic [23:0] x);
    widen = {2'b00, x};
  endfunction

  // Shape helpers read only some fields of the shape
  /* verilator lint_off UNUSEDSIGNAL */

  // Shared entry of a corner of the innermost ring
  function automatic logic [1:0] canon(input shape_t s, input logic [1:0] c);
    if (s.fill) begin
      canon = c;
    end else if (s.triangle | s.equal) begin
      canon = 2'd0;
    end else if (s.horiz) begin
      canon = ((c == 2'd1) | (c == 2'd2)) ? 2'd1 : 2'd0;
    end else begin
      canon = ((c == 2'd0) | (c == 2'd1)) ? 2'd0 : 2'd2;
    end
  endfunction

  // The second long side of a degenerate innermost line reuses the first
  function automatic logic substitute(input shape_t s, input logic [1:0] e, input logic [5:0] r);
    substitute = s.quad & ~s.fill & ~s.equal & (r == s.rings)
                 & ((s.horiz & (e == 2'd2)) | (~s.horiz & (e == 2'd3)));
  endfunction

  // Operation after op in walk order; valid is low past the patch's last operation
  function automatic logic [11:0] next_op(input shape_t s, input op_t op);
    op_t n;
    logic v;
    n = op;
    v = 1'b1;
    case (op.kind)
      OP_ROW: begin
        if (op.r < s.rings) begin
          n.r = op.r + 6'd1;
          n.kind = substitute(s, op.e, op.r + 6'd1) ? OP_REUSE : OP_ROW;
        end else if (s.fill & (op.e == s.fill_wedge)) begin
          n.kind = s.quad ? OP_REUSE : OP_STITCH;
        end else if (op.e != s.last_wedge) begin
          n.kind = OP_ROW;
          n.e = op.e + 2'd1;
          n.r = 6'd0;
        end else begin
          v = 1'b0;
        end
      end
      OP_REUSE: begin
        if (op.e != s.last_wedge) begin
          n.kind = OP_ROW;
          n.e = op.e + 2'd1;
          n.r = 6'd0;
        end else begin
          v = 1'b0;
        end
      end
      OP_LINE: begin
        if ({1'b0, op.r} + 7'd1 < s.lines) begin
          n.r = op.r + 6'd1;
        end else begin
          v = 1'b0;
        end
      end
      default: v = 1'b0;
    endcase
    next_op = {v, n};
  endfunction

  // Cache reads an operation needs: the next ring's corners of its own wedge and of corner 0
  function automatic fetch_t fetch_of(input shape_t s, input op_t op);
    fetch_t f;
    f.bank = op.e;
    f.ring = op.r + 6'd1;
    f.read_e = (op.kind == OP_ROW) & (op.e != 2'd0) & ({1'b0, op.r} + 7'd4 <= {1'b0, s.rings});
    f.read_z = (op.kind == OP_ROW) & (op.e == s.last_wedge) & ({1'b0, op.r} + 7'd2 <= {1'b0, s.rings});
    fetch_of = f;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Table of an operation's row
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] factor_of(input shape_t s, input op_t op);
    if (op.kind == OP_LINE) begin
      factor_of = 3'd1;
    end else if (op.kind == OP_REUSE) begin
      factor_of = s.nu_ge_nv ? 3'd4 : 3'd5;
    end else if (op.r == 6'd0) begin
      factor_of = {1'b0, op.e};
    end else begin
      factor_of = (s.quad & op.e[0]) ? 3'd5 : 3'd4;
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Step kind at slot i of a table with short slots a and b
  function automatic logic [1:0] kind_at(input logic one, input logic [6:0] a, input logic [6:0] b,
                                         input logic [6:0] i);
    if (one) begin
      kind_at = 2'd3;
    end else if (i == a) begin
      kind_at = 2'd1;
    end else if (i == b) begin
      kind_at = 2'd2;
    end else begin
      kind_at = 2'd0;
    end
  endfunction

  // Patch shape from a descriptor
  always_comb begin
    logic [5:2][6:0] n;
    logic [6:0] inner;
    n = pd_n[41:14];
    shape_in.culled = pd_cull | (pd_domain == 2'd3);
    shape_in.quad = (pd_domain == 2'd1) & ~shape_in.culled;
    shape_in.triangle = (pd_domain == 2'd0) & ~shape_in.culled;
    shape_in.iso = (pd_domain == 2'd2) & ~shape_in.culled;
    inner = shape_in.quad ? ((n[4] < n[5]) ? n[4] : n[5]) : n[4];
    shape_in.rings = inner[6:1];
    shape_in.fill = inner[0];
    shape_in.horiz = n[4] > n[5];
    shape_in.equal = n[4] == n[5];
    shape_in.nu_ge_nv = n[4] >= n[5];
    shape_in.fill_wedge = (shape_in.quad & (n[4] < n[5])) ? 2'd3 : 2'd2;
    shape_in.last_wedge = shape_in.quad ? 2'd3 : 2'd2;
    shape_in.lines = pd_n[6:0];
    if (shape_in.quad) begin
      shape_in.last_rows = (n[3] >= 7'd2)
                           | ((inner[6:1] >= 6'd1) & (n[5] >= 7'd4)
                              & ~((inner[6:1] == 6'd1) & ~inner[0] & (n[4] < n[5])));
    end else begin
      shape_in.last_rows = (n[2] >= 7'd2) | ((inner[6:1] >= 6'd1) & (n[4] >= 7'd4));
    end
  end

  // Second and third operations of a new patch
  always_comb begin
    op_t op0;
    op0.kind = shape_in.culled ? OP_CULL : (shape_in.iso ? OP_LINE : OP_ROW);
    op0.e = 2'd0;
    op0.r = 6'd0;
    {op1_valid_in, op1_in} = next_op(shape_in, op0);
    {op2_valid_in, op2_in} = next_op(shape_in, op1_in);
    op2_valid_in = op2_valid_in & op1_valid_in;
    op2_info = fetch_of(shape_in, op2_in);
  end

  // Move the operation pipeline when the plan stage is free
  assign advance = ~plan_valid | taken;
  assign pd_ready = ~ring_valid & (~plan_valid | taken) & row_space & ~(plan_valid & plan_may_row);
  assign accept = pd_valid & pd_ready;

  always_comb begin
    {next_fetch_valid, next_fetch} = next_op(shape, fetch_op);
    next_fetch_valid = next_fetch_valid & fetch_valid;
    next_info = fetch_of(shape, next_fetch);
  end

  // Operation pipeline valids
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      ring_valid <= 1'b0;
    end else if (accept) begin
      ring_valid <= op1_valid_in;
      fetch_valid <= op2_valid_in;
    end else if (advance) begin
      ring_valid <= fetch_valid;
      fetch_valid <= next_fetch_valid;
    end
  end

  // Gate the descriptor registers
  logic [2:0] desc_clk;

  for (genvar g = 0; g < 3; g++) begin : g_desc_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (accept),
      .scan_en (scan_en),
      .gclk    (desc_clk[g])
    );
  end

  always_ff @(posedge desc_clk[0]) begin
    desc_domain <= pd_domain;
    desc_tag <= pd_tag;
    fn <= pd_n;
    step_third <= pd_third;
    step_third_rem <= pd_third_rem;
  end

  always_ff @(posedge desc_clk[1]) begin
    desc_handle <= pd_handle;
    slot_a_a <= slot_a(shape_in.iso ? pd_n[6:0] : pd_n[34:28]);
    slot_b_a <= slot_b(shape_in.iso ? pd_n[6:0] : pd_n[34:28]);
  end

  always_ff @(posedge desc_clk[2]) begin
    shape <= shape_in;
    slot_a_b <= slot_a(pd_n[41:35]);
    slot_b_b <= slot_b(pd_n[41:35]);
  end

  // Factor words, two factors to a gate
  for (genvar p = 0; p < 3; p++) begin : g_factor
    logic [2:0] word_clk;

    for (genvar g = 0; g < 3; g++) begin : g_gate
      clock_gate u_gate (
        .clk     (clk),
        .en      (accept),
        .scan_en (scan_en),
        .gclk    (word_clk[g])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      fl[2*p +: 2] <= pd_l[48*p +: 48];
    end

    always_ff @(posedge word_clk[1]) begin
      fsa[2*p +: 2] <= pd_sa[48*p +: 48];
    end

    always_ff @(posedge word_clk[2]) begin
      fsb[2*p +: 2] <= pd_sb[48*p +: 48];
    end
  end

  // Operations of the fetch and ring stages. An accept always comes with advance.
  logic operation_clk;

  clock_gate u_operation_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    if (accept) begin
      ring_op <= op1_in;
      ring_info <= fetch_of(shape_in, op1_in);
      ring_factor <= factor_of(shape_in, op1_in);
      fetch_op <= op2_in;
      fetch_inner <= op2_in.r == shape_in.rings;
      fetch_info <= op2_info;
    end else begin
      ring_op <= fetch_op;
      ring_info <= fetch_info;
      ring_factor <= factor_of(shape, fetch_op);
      fetch_op <= next_fetch;
      fetch_inner <= next_fetch.r == shape.rings;
      fetch_info <= next_info;
    end
  end

  // Ring values for the ring stage's operation
  logic        ring_start;
  logic        ring_load;
  logic [23:0] lo_a_in;
  logic [23:0] next_a_in;
  logic [23:0] hi_a_in;
  logic [23:0] lo_b_in;
  logic [23:0] next_b_in;
  logic [23:0] hi_b_in;
  logic [3:0]  ring_clk;

  assign ring_start = (fetch_op.kind == OP_ROW) & (fetch_op.r == 6'd0);
  assign ring_load = accept | (advance & fetch_valid & (ring_start | (fetch_op.r != ring_op.r)));

  always_comb begin
    logic [5:0][6:0] n;
    logic [5:0][23:0] l;
    logic [5:0][23:0] sa;
    logic [5:0][23:0] sb;
    logic [2:0] fa;
    logic [6:0] na;
    logic [6:0] nb;
    logic [1:0] k1;
    logic [1:0] kh;
    logic [23:0] s0;
    logic [23:0] s1;
    logic [23:0] sh;
    n = pd_n;
    l = pd_l;
    sa = pd_sa;
    sb = pd_sb;
    fa = shape.iso ? 3'd0 : 3'd4;
    na = fn[fa];
    nb = fn[5];
    k1 = 2'd0;
    kh = 2'd0;
    s0 = 24'd0;
    s1 = 24'd0;
    sh = 24'd0;
    if (accept) begin
      // Start at ring 1 (line 1), or at ring 0 of wedge 1 when wedge 0 has one ring
      fa = shape_in.iso ? 3'd0 : 3'd4;
      if (op1_in.r == 6'd0) begin
        lo_a_in = 24'd0;
        next_a_in = step_of(kind_first(n[fa]), l[fa], sa[fa], sb[fa]);
        hi_a_in = ONE;
        lo_b_in = 24'd0;
        next_b_in = step_of(kind_first(n[5]), l[5], sa[5], sb[5]);
        hi_b_in = ONE;
      end else begin
        s0 = step_of(kind_first(n[fa]), l[fa], sa[fa], sb[fa]);
        s1 = step_of(kind_second(n[fa]), l[fa], sa[fa], sb[fa]);
        sh = step_of(kind_last(n[fa]), l[fa], sa[fa], sb[fa]);
        lo_a_in = s0;
        next_a_in = s0 + s1;
        hi_a_in = ONE - sh;
        s0 = step_of(kind_first(n[5]), l[5], sa[5], sb[5]);
        s1 = step_of(kind_second(n[5]), l[5], sa[5], sb[5]);
        sh = step_of(kind_last(n[5]), l[5], sa[5], sb[5]);
        lo_b_in = s0;
        next_b_in = s0 + s1;
        hi_b_in = ONE - sh;
      end
    end else if (ring_start) begin
      lo_a_in = 24'd0;
      next_a_in = step_of(kind_first(na), fl[fa], fsa[fa], fsb[fa]);
      hi_a_in = ONE;
      lo_b_in = 24'd0;
      next_b_in = step_of(kind_first(nb), fl[5], fsa[5], fsb[5]);
      hi_b_in = ONE;
    end else begin
      // The step below position n - r is short a when r is slot b, and short b when r is slot a
      k1 = kind_at(na == 7'd1, slot_a_a, slot_b_a, {1'b0, ring_op.r} + 7'd1);
      kh = kind_at(na == 7'd1, slot_b_a, slot_a_a, {1'b0, ring_op.r});
      lo_a_in = next_a;
      next_a_in = next_a + step_of(k1, fl[fa], fsa[fa], fsb[fa]);
      hi_a_in = hi_a - step_of(kh, fl[fa], fsa[fa], fsb[fa]);
      k1 = kind_at(nb == 7'd1, slot_a_b, slot_b_b, {1'b0, ring_op.r} + 7'd1);
      kh = kind_at(nb == 7'd1, slot_b_b, slot_a_b, {1'b0, ring_op.r});
      lo_b_in = next_b;
      next_b_in = next_b + step_of(k1, fl[5], fsa[5], fsb[5]);
      hi_b_in = hi_b - step_of(kh, fl[5], fsa[5], fsb[5]);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_ring_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (ring_load),
      .scan_en (scan_en),
      .gclk    (ring_clk[g])
    );
  end

  always_ff @(posedge ring_clk[0]) begin
    lo_a <= lo_a_in;
    next_a <= next_a_in;
  end

  always_ff @(posedge ring_clk[1]) begin
    hi_a <= hi_a_in;
    lo_b <= lo_b_in;
  end

  always_ff @(posedge ring_clk[2]) begin
    next_b <= next_b_in;
    hi_b <= hi_b_in;
  end

  // Third of a triangle's ring, floor(2 p[r] / 3)
  // Up to ring R - 1 the positions sum full steps only. Ring R lies at the middle of the edge, so
  // 2 p[R] is ONE for an even count and ONE - L for an odd one, less the odd unit of the short steps.
  function automatic logic [25:0] step_third_of(input logic [21:0] q, input logic [1:0] m);
    step_third_of = {1'b0, q, m == 2'd2, m == 2'd1, m == 2'd2};
  endfunction

  function automatic logic [23:0] inner_third_of(input logic odd, input logic [21:0] q, input logic [1:0] m,
                                                 input logic l0);
    inner_third_of = odd ? ONE_THIRD - {2'd0, q} - {23'd0, (m == 2'd2) & l0} : ONE_THIRD;
  endfunction

  // Take the third with the ring values.
  // With the ring stage empty only a new descriptor loads them, so ring_valid picks the start value
  // and the late accept stays on the gate's enable, off the adders' inputs.
  always_ff @(posedge ring_clk[3]) begin
    logic [23:0] q;
    logic [1:0] m;
    logic [2:0] sum;
    if (~ring_valid) begin
      // Ring 1 of wedge 0 goes to the ring stage with the descriptor
      if (~shape_in.triangle | (op1_in.r == 6'd0)) begin
        third <= 24'd0;
        third_rem <= 2'd0;
      end else if (shape_in.rings == 6'd1) begin
        third <= inner_third_of(shape_in.fill, pd_third, pd_third_rem, pd_l[4*24]);
        third_rem <= 2'd0;
      end else begin
        {third, third_rem} <= step_third_of(pd_third, pd_third_rem);
      end
    end else if (ring_start | ~shape.triangle) begin
      third <= 24'd0;
      third_rem <= 2'd0;
    end else if (fetch_inner) begin
      third <= inner_third_of(shape.fill, step_third, step_third_rem, fl[4][0]);
      third_rem <= 2'd0;
    end else begin
      {q, m} = step_third_of(step_third, step_third_rem);
      sum = {1'b0, third_rem} + {1'b0, m};
      third <= third + q + {23'd0, sum >= 3'd3};
      third_rem <= (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
    end
  end

  // Geometry of the ring stage's operation
  always_comb begin
    plan_t g;
    op_t op;
    logic [2:0] factor;
    logic [6:0] n;
    logic [6:0] alpha;
    logic [6:0] i0;
    logic wedge0;
    logic last;
    logic inner;
    logic odd;
    logic [23:0] lo;
    logic [23:0] nx;
    logic [25:0] au;
    logic [25:0] av;
    logic [1:0] su;
    logic [1:0] sv;
    logic [15:0] ru_lo;
    logic [15:0] ru_hi;
    logic [15:0] rv_lo;
    logic [15:0] rv_hi;
    logic [15:0] rd;
    logic [15:0] rx;
    logic [15:0] corner_sum;
    logic [6:0] alpha_next;
    logic rows_after;
    logic [6:0] n_reuse;

    op = ring_op;
    g = '0;
    g.kind = op.kind;
    g.e = op.e;
    g.r = op.r;
    g.last_op = ~fetch_valid;
    g.last_wedge = (op.e == shape.last_wedge);
    g.quad = shape.quad;
    g.nu_ge_nv = shape.nu_ge_nv;
    g.canon_e = canon(shape, op.e);
    g.canon_z = canon(shape, 2'd0);
    g.canon_one = canon(shape, 2'd1);
    g.next_reuse = fetch_valid & (fetch_op.kind == OP_REUSE);

    wedge0 = (op.e == 2'd0);
    last = g.last_wedge;
    inner = (op.r != 6'd0);
    odd = shape.quad & op.e[0];

    ru_lo = round16(lo_a[23:7]);
    ru_hi = round16(hi_a[23:7]);
    rv_lo = round16(lo_b[23:7]);
    rv_hi = round16(hi_b[23:7]);
    rd = round16(third[23:7]);
    corner_sum = 16'((hi_a + third - lo_a + HALF_LSB) >> 8);
    rx = corner_sum;

    // Table of the row
    factor = ring_factor;
    n = factor_n(fn, factor);
    g.factor = factor;

    alpha = inner ? (n - {op.r, 1'b0}) : n;
    lo = odd ? lo_b : lo_a;
    nx = odd ? next_b : next_a;

    au = widen(HALF_LSB);
    av = widen(HALF_LSB);
    su = 2'b00;
    sv = 2'b00;
    i0 = 7'd0;
    g.t0 = 24'd0;

    case (op.kind)
      OP_ROW: begin
        i0 = {1'b0, op.r} + {6'd0, ~wedge0};
        g.points = wedge0 ? alpha + 7'd1 : (last ? ((alpha != 7'd0) ? alpha - 7'd1 : 7'd0) : alpha);
        g.tail_corner = last & (alpha != 7'd0);
        if (~inner) begin
          g.t0 = wedge0 ? 24'd0 : step_of(kind_first(n), factor_word(fl, factor), factor_word(fsa, factor),
                                          factor_word(fsb, factor));
        end else begin
          g.t0 = wedge0 ? lo : nx;
        end

        // Mapping, with the rounding half already added
        if (shape.quad) begin
          case ({inner, op.e})
            3'b000: begin su = 2'b01; end
            3'b001: begin au = widen(ONE + HALF_LSB); sv = 2'b01; end
            3'b010: begin au = widen(ONE + HALF_LSB); su = 2'b11; av = widen(ONE + HALF_LSB); end
            3'b011: begin av = widen(ONE + HALF_LSB); sv = 2'b11; end
            3'b100: begin su = 2'b01; av = widen(lo_b) + widen(HALF_LSB); end
            3'b101: begin au = widen(hi_a) + widen(HALF_LSB); sv = 2'b01; end
            3'b110: begin au = widen(hi_a) + widen(lo_a) + widen(HALF_LSB); su = 2'b11;
                          av = widen(hi_b) + widen(HALF_LSB); end
            default: begin au = widen(lo_a) + widen(HALF_LSB); av = widen(hi_b) + widen(lo_b) + widen(HALF_LSB);
                           sv = 2'b11; end
          endcase
        end else begin
          case ({inner, op.e})
            3'b000: begin su = 2'b01; end
            3'b001: begin au = widen(ONE + HALF_LSB); su = 2'b11; sv = 2'b01; end
            3'b010: begin av = widen(ONE + HALF_LSB); sv = 2'b11; end
            3'b100: begin au = widen(third) - widen(lo_a) + widen(HALF_LSB); su = 2'b01;
                          av = widen(third) + widen(HALF_LSB); end
            3'b101: begin au = widen(hi_a) + widen(third) + widen(HALF_LSB); su = 2'b11;
                          av = widen(third) - widen(lo_a) + widen(HALF_LSB); sv = 2'b01; end
            default: begin au = widen(third) + widen(HALF_LSB); av = widen(third) + widen(hi_a) + widen(HALF_LSB);
                           sv = 2'b11; end
          endcase
        end

        // Corner coordinates: the row's first point (wedge 0) and its last
        if (~inner) begin
          g.first_uv = 32'd0;
          case (op.e)
            2'd0: g.last_uv = {16'h0000, 16'h8000};
            2'd1: g.last_uv = shape.quad ? {16'h8000, 16'h8000} : {16'h8000, 16'h0000};
            default: g.last_uv = {16'h8000, 16'h0000};
          endcase
        end else if (shape.quad) begin
          g.first_uv = {rv_lo, ru_lo};
          case (op.e)
            2'd0: g.last_uv = {rv_lo, ru_hi};
            2'd1: g.last_uv = {rv_hi, ru_hi};
            default: g.last_uv = {rv_hi, ru_lo};
          endcase
        end else begin
          g.first_uv = {rd, rd};
          g.last_uv = wedge0 ? {rd, rx} : {rx, rd};
        end

        // Corners to check before the row
        if (~wedge0 & (op.r < shape.rings)) begin
          logic keep_next;
          keep_next = ~substitute(shape, op.e, op.r + 6'd1);
          g.check = {last & keep_next, last, keep_next, 1'b1};
          g.z1_alias = last & keep_next & (op.r + 6'd1 == shape.rings) & (g.canon_e == g.canon_z);
          if (g.z1_alias) begin
            g.check[3] = 1'b0;
          end
        end else if (shape.quad & shape.fill & (op.e == shape.fill_wedge) & (op.r == shape.rings)) begin
          g.check = {1'b0, last, 1'b0, 1'b1};
        end
        g.src_e = (op.r == shape.rings) ? FROM_CENTER : (inner ? FROM_NEXT : FROM_START);
        g.src_z = (op.r == shape.rings) ? FROM_CENTER : (inner ? FROM_NEXT : FROM_START);
        if (op.r + 6'd1 == shape.rings) begin
          g.src_e1 = 2'd3;
          g.src_z1 = 1'b1;
        end else begin
          g.src_z1 = 1'b0;
          if ({1'b0, op.r} + 7'd4 <= {1'b0, shape.rings}) begin
            g.src_e1 = FROM_CACHE;
          end else begin
            g.src_e1 = (op.r + 6'd2 == shape.rings) ? FROM_INNER : FROM_NEAR;
          end
        end

        // Where the row's corners are kept: ring 0 in the start register, the two rings
        // next to the innermost one in registers, the innermost ring in the center entries
        if (wedge0) begin
          g.put_first = (op.r == shape.rings) ? 2'd1 : (inner ? 2'd2 : 2'd0);
          g.canon_first = canon(shape, 2'd0);
        end
        if (~last & (g.points != 7'd0)) begin
          if (op.r == shape.rings) begin
            g.put_last = PUT_CENTER;
          end else if (~inner) begin
            g.put_last = PUT_START;
          end else if ({1'b0, op.r} + 7'd3 <= {1'b0, shape.rings}) begin
            g.put_last = PUT_CACHE;
          end else begin
            g.put_last = (op.r + 6'd1 == shape.rings) ? PUT_INNER : PUT_NEAR;
          end
          g.canon_last = canon(shape, op.e + 2'd1);
          g.bank_last = op.e + 2'd1;
        end
        g.mark_row0 = wedge0 & (op.r == shape.rings);
        g.mark_row1 = (op.e == 2'd1) & (op.r == shape.rings) & (g.points != 7'd0);

        // Lane rows in later operations, not counting a fresh walk of a reused side
        alpha_next = n - {op.r + 6'd1, 1'b0};
        if (~inner) begin
          alpha_next = fn[odd ? 3'd5 : 3'd4] - 7'd2;
        end
        if (op.r < shape.rings) begin
          if (wedge0) begin
            rows_after = 1'b1;
          end else if (substitute(shape, op.e, op.r + 6'd1)) begin
            rows_after = 1'b0;
          end else if (last) begin
            rows_after = (alpha_next >= 7'd2);
          end else begin
            rows_after = (alpha_next != 7'd0);
          end
        end else begin
          rows_after = 1'b0;
        end
        g.more_after = rows_after | ({1'b0, op.e} + 3'd1 < {1'b0, shape.last_wedge})
                       | (({1'b0, op.e} + 3'd1 == {1'b0, shape.last_wedge}) & shape.last_rows);
      end

      OP_REUSE: begin
        n_reuse = shape.nu_ge_nv ? fn[4] : fn[5];
        g.alpha = n_reuse - {op.r, 1'b0};
        g.points = g.alpha + 7'd1;
        i0 = {1'b0, op.r};
        if (shape.nu_ge_nv) begin
          g.t0 = lo_a;
          su = 2'b01;
          av = widen(lo_b) + widen(HALF_LSB);
          g.first_uv = {rv_lo, ru_lo};
          g.last_uv = {rv_lo, ru_hi};
          g.canon_first = canon(shape, 2'd0);
          g.canon_last = canon(shape, 2'd1);
        end else begin
          g.t0 = lo_b;
          au = widen(hi_a) + widen(HALF_LSB);
          sv = 2'b01;
          g.first_uv = {rv_lo, ru_hi};
          g.last_uv = {rv_hi, ru_hi};
          g.canon_first = canon(shape, 2'd1);
          g.canon_last = canon(shape, 2'd2);
        end
        g.put_first = 2'd1;
        g.put_last = PUT_CENTER;
        g.more_after = ({1'b0, op.e} + 3'd1 == {1'b0, shape.last_wedge}) & shape.last_rows;
      end

      OP_LINE: begin
        g.points = fn[1] + 7'd1;
        su = 2'b01;
        av = widen(lo_a) + widen(HALF_LSB);
        g.more_after = ({1'b0, op.r} + 7'd1 < shape.lines);
      end

      default: begin
      end
    endcase

    g.map = {au, su, av, sv};
    g.short_a = (n < 7'd2) | (slot_a(n) < i0) ? NONE : slot_a(n) - i0;
    g.short_b = (n < 7'd2) | (slot_b(n) < i0) ? NONE : slot_b(n) - i0;
    g.last_cmd = g.last_op | ((op.kind == OP_REUSE) & (shape.rings == 6'd0) & (op.e != shape.last_wedge));
    geometry = g;
  end

  // First operation straight from the descriptor, so that its row reaches the lanes a cycle early
  always_comb begin
    plan_t g;
    logic [5:0][6:0] n;
    logic [2:0] f;
    n = pd_n;
    g = '0;
    g.kind = shape_in.culled ? OP_CULL : (shape_in.iso ? OP_LINE : OP_ROW);
    g.first_op = 1'b1;
    g.row_sent = 1'b1;
    g.last_op = ~op1_valid_in;
    g.last_cmd = ~op1_valid_in;
    g.quad = shape_in.quad;
    f = shape_in.iso ? 3'd1 : 3'd0;
    g.factor = f;
    g.points = shape_in.culled ? 7'd0 : n[f] + 7'd1;
    g.short_a = slot_a(n[f]);
    g.short_b = slot_b(n[f]);
    g.map = {widen(HALF_LSB), 2'b01, widen(HALF_LSB), 2'b00};
    g.last_uv = {16'h0000, 16'h8000};
    g.nu_ge_nv = shape_in.nu_ge_nv;
    g.canon_e = canon(shape_in, 2'd0);
    g.canon_z = canon(shape_in, 2'd0);
    g.canon_one = canon(shape_in, 2'd1);
    g.src_e = FROM_START;
    g.src_z = FROM_START;
    if (shape_in.quad | shape_in.triangle) begin
      g.put_first = (shape_in.rings == 6'd0) ? 2'd1 : 2'd0;
      g.put_last = (shape_in.rings == 6'd0) ? PUT_CENTER : PUT_START;
      g.canon_first = canon(shape_in, 2'd0);
      g.canon_last = canon(shape_in, 2'd1);
      g.bank_last = 2'd1;
      g.mark_row0 = (shape_in.rings == 6'd0);
      g.more_after = 1'b1;
    end else begin
      g.more_after = op1_valid_in;
    end
    g.next_reuse = op1_valid_in & (op1_in.kind == OP_REUSE);
    op0_plan = g;
  end

  // Cache read for the operation that sits in the ring stage next cycle. While the pipeline
  // holds, the same read repeats, so the data is always from the cycle before it is taken.
  always_comb begin
    if (advance) begin
      read_pick = fetch_info;
      read_pick_valid = fetch_valid;
    end else begin
      read_pick = ring_info;
      read_pick_valid = ring_valid;
    end
  end

  logic [3:0]  fetch_ce;
  logic [5:0]  fetch_ring;

  always_comb begin
    fetch_ce = 4'd0;
    fetch_ring = read_pick.ring;
    if (read_pick_valid & ~accept) begin
      if (read_pick.read_e) begin
        fetch_ce[read_pick.bank] = 1'b1;
      end
      if (read_pick.read_z) begin
        fetch_ce[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_pick.bank;
  end

  // Plan stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
    end else if (accept) begin
      plan_valid <= 1'b1;
    end else if (advance) begin
      plan_valid <= ring_valid;
    end else if (taken) begin
      plan_valid <= 1'b0;
    end
  end

  // Gate the plan in even slices
  localparam int PLAN_BITS = $bits(plan_t);
  localparam int PLAN_GATES = (PLAN_BITS + 63) / 64;
  localparam int PLAN_SLICE = (PLAN_BITS + PLAN_GATES - 1) / PLAN_GATES;

  plan_t plan_in;

  // An operation that leaves the ring stage with its row already dealt keeps only the books
  always_comb begin
    plan_in = accept ? op0_plan : geometry;
    if (~accept) begin
      plan_in.row_sent = early_row;
    end
  end

  for (genvar s = 0; s < PLAN_GATES; s++) begin : g_plan
    localparam int LOW = PLAN_SLICE * s;
    localparam int HIGH = (LOW + PLAN_SLICE < PLAN_BITS) ? LOW + PLAN_SLICE - 1 : PLAN_BITS - 1;
    logic slice_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (advance),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      plan[HIGH:LOW] <= plan_in[HIGH:LOW];
    end
  end

  // Cache corners for the ring stage's operation
  logic [1:0] read_clk;

  for (genvar g = 0; g < 2; g++) begin : g_read_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (advance & ~accept),
      .scan_en (scan_en),
      .gclk    (read_clk[g])
    );
  end

  always_ff @(posedge read_clk[0]) begin
    read_e <= rc_rd[64*read_bank +: 48];
  end

  always_ff @(posedge read_clk[1]) begin
    read_z <= rc_rd[47:0];
  end

  // ---------------------------------------------------------------------------------------
  // Planner

  logic [15:0] pos;
  logic [16:0] pos_limit;
  corner_t     edge_next;
  corner_t     zero_next;
  logic [15:0] start_pos;
  corner_t     near_entry;
  corner_t     inner_entry;
  corner_t [3:0] center;
  logic [15:0] row0_start;
  logic [15:0] row1_start;
  logic        stitch_phase;
  logic        cmd_seen;
  logic [7:0]  patch_tag;
  logic        patch_lines;
  logic [1:0]  patch_number;
  logic [1:0]  patch_seq;
  logic        patch_live;

  // Resends waiting for the vertex merge, and cache writes, one cycle after the plan
  logic [2:0]  res_count;
  logic [1:0]  res_done;
  logic [9:0]  res_base;
  logic [1:0]  res_number;
  logic [3:0][31:0] res_uv;
  logic [1:0]  wr_valid;
  logic [1:0]  wr_bank;
  logic [5:0]  wr_ring;
  logic [1:0][47:0] wr_data;

  // Command path
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  tag;
    logic        first;
    logic        last;
    logic        lines;
    list_t       list;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] floor;
  } queued_t;

  logic        creg_valid;
  logic [1:0]  creg_kind;
  list_t       creg_list;
  logic [15:0] creg_low_a;
  logic [15:0] creg_low_b;
  logic [15:0] creg_high_a;
  logic [15:0] creg_high_b;
  logic        creg_first;
  logic        creg_last;
  logic [7:0]  creg_tag;
  logic        creg_lines;
  logic [15:0] creg_floor;
  logic [15:0] last_pos;
  queued_t [CMDS-1:0] list_queue;
  logic [QB:0]   list_count;
  logic [QB-1:0] list_read;
  logic [QB-1:0] list_write;
  queued_t     list_head;
  logic        list_pop;
  command_t    cmd;
  list_t       prev_list;
  logic [15:0] prev_low;
  logic [15:0] prev_high;
  logic [7:0]  prev_tag;
  logic        prev_live;

  logic        plan_go;
  logic        plan_done;
  logic        d_clear;
  logic [2:0]  res_left;
  logic        creg_moves;
  logic        creg_room;

  corner_t [3:0] cand;
  logic [3:0]  chk;
  logic [3:0]  resend;
  logic [3:0][2:0] res_index;
  logic [2:0]  n_res;
  corner_t [3:0] upd;
  logic [15:0] pos_now;
  logic [16:0] limit_now;
  logic [15:0] pos_after;
  logic [15:0] pos_next;
  logic [15:0] pos_last;
  logic [15:0] base_next;
  logic [15:0] base_last;
  logic [16:0] base_limit;
  logic [16:0] limit_next;
  logic        fresh;
  logic        fresh_next;
  logic [6:0]  emit_points;
  corner_t     first_corner;
  corner_t     last_corner;
  list_t       list_b;
  logic [15:0] low_a;
  logic [15:0] low_b;
  logic [15:0] high_a;
  logic [15:0] high_b;
  logic [1:0]  cmd_kind;
  logic        c1_touched;
  logic [3:0]  center_we;
  corner_t [3:0] center_wd;

  function automatic corner_t ring0_corner(input logic quad, input logic [1:0] e, input logic [15:0] pos_value);
    corner_t c;
    c.pos = pos_value;
    case (e)
      2'd1: {c.v, c.u} = {16'h0000, 16'h8000};
      2'd2: {c.v, c.u} = quad ? {16'h8000, 16'h8000} : {16'h8000, 16'h0000};
      2'd3: {c.v, c.u} = {16'h8000, 16'h0000};
      default: {c.v, c.u} = 32'd0;
    endcase
    ring0_corner = c;
  endfunction

  // Stage conditions, all from registers
  // The last resends of the operation before leave this cycle
  assign res_left = res_count - {1'b0, res_done};
  assign d_clear = (res_left <= 3'd2) & ((res_left == 3'd0) | resend_space);

  // A resend must be queued before the lane points that follow it reach the merge. Rows planned
  // behind resends that cannot all leave this cycle are held at the dealer. A new plan means that
  // every earlier resend is queued by the end of the cycle, so it releases them.
  assign resend_hold = (res_left != 3'd0) & (~resend_space | (res_left > 3'd2));
  assign resend_clear = plan_go | (res_left == 3'd0);
  assign creg_room = ~creg_valid | creg_moves;

  // An operation whose row has been dealt needs no row space
  assign plan_go = plan_valid & d_clear & creg_room & (row_space | plan.row_sent) & (patch_space | ~plan.first_op);
  assign plan_done = plan_go & ((plan.kind != OP_STITCH) | stitch_phase);
  assign taken = plan_done;

  // Corners of the operation
  always_comb begin
    corner_t ecur;
    corner_t e1;
    corner_t zcur;
    corner_t z1;
    pos_now = plan.first_op ? 16'd0 : pos;
    limit_now = plan.first_op ? -17'sd113 : pos_limit;

    case (plan.src_e)
      FROM_CENTER: ecur = center[plan.canon_e];
      FROM_START: ecur = ring0_corner(plan.quad, plan.e, start_pos);
      default: ecur = edge_next;
    endcase
    case (plan.src_e1)
      2'd3: e1 = center[plan.canon_e];
      FROM_NEAR: e1 = near_entry;
      FROM_INNER: e1 = inner_entry;
      default: e1 = read_e;
    endcase
    case (plan.src_z)
      FROM_CENTER: zcur = center[plan.canon_z];
      FROM_START: zcur = '0;
      default: zcur = zero_next;
    endcase
    z1 = plan.src_z1 ? center[plan.canon_z] : read_z;

    if (plan.kind == OP_STITCH) begin
      cand = {corner_t'('0), center[2], center[1], center[0]};
      chk = stitch_phase ? 4'b0000 : 4'b0111;
    end else begin
      cand = {z1, zcur, e1, ecur};
      chk = (plan.kind == OP_ROW) ? plan.check : 4'b0000;
    end

    // A corner more than 112 positions behind the next position is sent again
    n_res = 3'd0;
    for (int i = 0; i < 4; i++) begin
      resend[i] = chk[i] & ($signed({1'b0, cand[i].pos}) <= $signed(limit_now));
      res_index[i] = n_res;
      n_res = n_res + {2'd0, resend[i]};
    end
    for (int i = 0; i < 4; i++) begin
      upd[i] = cand[i];
      if (resend[i]) begin
        upd[i].pos = pos_now + {13'd0, res_index[i]};
      end
    end
    if (plan.z1_alias) begin
      upd[3] = upd[1];
    end
  end

  // Positions
  always_comb begin
    logic [15:0] reuse_old;
    reuse_old = plan.nu_ge_nv ? row0_start : center[plan.canon_one].pos;
    fresh = (plan.kind == OP_REUSE) & ($signed({1'b0, reuse_old}) <= $signed(limit_now));
    case (plan.kind)
      OP_ROW, OP_LINE: emit_points = plan.points;
      OP_REUSE: emit_points = fresh ? plan.points : 7'd0;
      default: emit_points = 7'd0;
    endcase
    // Sums that do not wait for the resend count, then the count added once
    base_next = pos_now + {9'd0, emit_points};
    base_last = base_next - 16'd1;
    base_limit = {1'b0, base_next} - 17'd113;
    pos_after = pos_now + {13'd0, n_res};
    pos_next = base_next + {13'd0, n_res};
    pos_last = base_last + {13'd0, n_res};
    limit_next = base_limit + {14'd0, n_res};
    first_corner = {pos_after, plan.first_uv[15:0], plan.first_uv[31:16]};
    last_corner = {pos_last, plan.last_uv[15:0], plan.last_uv[31:16]};
  end

  // The ring stage's row goes to the dealer while the plan stage's operation sends none, a cycle
  // before it is planned, so that no row waits behind the planner. It goes early only where it needs
  // nothing that only the plan stage knows: its operation must start below 113 positions, so that it
  // resends no corner, and where a reused side follows, end below 113 too, so that the side is not
  // walked afresh. The planned operation's points bound what it emits.
  logic [7:0] early_start;
  logic [8:0] early_end;

  assign early_start = {1'b0, pos_now[6:0]} + {1'b0, plan.points};
  assign early_end = {1'b0, early_start} + {2'b00, geometry.points};
  assign early_row = taken & ring_valid & row_space & (plan.row_sent | (emit_points == 7'd0))
                     & ((ring_op.kind == OP_ROW) | (ring_op.kind == OP_LINE))
                     & (pos_now[15:7] == 9'd0) & (early_start <= 8'd112)
                     & ((early_end <= 9'd112) | ~geometry.next_reuse);

  // Center entry writes: resent innermost corners, then the rows' own corners
  always_comb begin
    // Entries without a write are held by their clock gates
    center_we = 4'd0;
    center_wd = '0;
    if (plan.kind == OP_STITCH) begin
      for (int i = 0; i < 3; i++) begin
        if (resend[i]) begin
          center_we[i] = 1'b1;
          center_wd[i] = upd[i];
        end
      end
    end else begin
      if (resend[0] & (plan.src_e == FROM_CENTER)) begin
        center_we[plan.canon_e] = 1'b1;
        center_wd[plan.canon_e] = upd[0];
      end
      if (resend[1] & (plan.src_e1 == 2'd3)) begin
        center_we[plan.canon_e] = 1'b1;
        center_wd[plan.canon_e] = upd[1];
      end
      if (resend[2] & (plan.src_z == FROM_CENTER)) begin
        center_we[plan.canon_z] = 1'b1;
        center_wd[plan.canon_z] = upd[2];
      end
      if (resend[3] & plan.src_z1) begin
        center_we[plan.canon_z] = 1'b1;
        center_wd[plan.canon_z] = upd[3];
      end
      if ((plan.put_first == 2'd1) & ((plan.kind != OP_REUSE) | fresh)) begin
        center_we[plan.canon_first] = 1'b1;
        center_wd[plan.canon_first] = first_corner;
      end
      if ((plan.put_last == PUT_CENTER) & ((plan.kind != OP_REUSE) | fresh)) begin
        center_we[plan.canon_last] = 1'b1;
        center_wd[plan.canon_last] = last_corner;
      end
    end
    c1_touched = center_we[plan.canon_one];
  end

  // Does a fresh walk of a reused side follow this row
  always_comb begin
    logic [15:0] reuse_old;
    logic [16:0] reuse_gap;
    reuse_old = plan.nu_ge_nv ? row0_start : center[plan.canon_one].pos;
    reuse_gap = {1'b0, base_next} - {1'b0, reuse_old} - 17'd113;
    fresh_next = plan.next_reuse & (plan.nu_ge_nv | ~c1_touched)
                 & ($signed(reuse_gap) >= -$signed({14'd0, n_res}));
  end

  // List the operation adds: the B side of its strip, or the line
  always_comb begin
    list_b = '0;
    low_a = pos_after;
    low_b = pos_after;
    high_a = pos_last;
    high_b = pos_last;
    cmd_kind = CMD_LIST;
    case (plan.kind)
      OP_ROW: begin
        list_b.start = pos_after;
        list_b.run = plan.points;
        if (plan.e == 2'd0) begin
          list_b.length = plan.points;
        end else begin
          list_b.head_valid = 1'b1;
          list_b.head = upd[0].pos;
          low_a = upd[0].pos;
          low_b = upd[0].pos;
          if (plan.points == 7'd0) begin
            high_a = upd[0].pos;
            high_b = upd[0].pos;
          end
          if (plan.last_wedge & plan.tail_corner) begin
            list_b.tail_valid = 1'b1;
            list_b.tail = upd[2].pos;
            low_b = upd[2].pos;
            if (plan.points == 7'd0) begin
              high_b = upd[2].pos;
            end
          end
          list_b.length = plan.points + 7'd1 + {6'd0, list_b.tail_valid};
        end
        cmd_kind = (plan.r != 6'd0) ? CMD_STRIP : CMD_LIST;
      end
      OP_REUSE: begin
        list_b.length = plan.alpha + 7'd1;
        list_b.desc = 1'b1;
        if (fresh) begin
          list_b.start = pos_now + {9'd0, plan.alpha};
          list_b.run = plan.alpha + 7'd1;
          low_a = pos_now;
          low_b = pos_now;
        end else if (plan.nu_ge_nv) begin
          list_b.start = row0_start + {9'd0, plan.alpha};
          list_b.run = plan.alpha + 7'd1;
          low_a = row0_start;
          low_b = row0_start;
          high_a = list_b.start;
          high_b = list_b.start;
        end else begin
          list_b.start = row1_start + {9'd0, plan.alpha} - 16'd1;
          list_b.run = plan.alpha;
          list_b.tail_valid = 1'b1;
          list_b.tail = center[plan.canon_one].pos;
          low_a = row1_start;
          low_b = center[plan.canon_one].pos;
          high_a = list_b.start;
          high_b = center[plan.canon_one].pos;
        end
        cmd_kind = CMD_STRIP;
      end
      OP_STITCH: begin
        if (~stitch_phase) begin
          list_b.length = 7'd2;
          list_b.head_valid = 1'b1;
          list_b.head = upd[0].pos;
          list_b.tail_valid = 1'b1;
          list_b.tail = upd[1].pos;
          low_a = upd[0].pos;
          low_b = upd[1].pos;
          high_a = upd[0].pos;
          high_b = upd[1].pos;
          cmd_kind = CMD_LIST;
        end else begin
          list_b.length = 7'd1;
          list_b.head_valid = 1'b1;
          list_b.head = center[2].pos;
          low_a = center[2].pos;
          low_b = center[2].pos;
          high_a = center[2].pos;
          high_b = center[2].pos;
          cmd_kind = CMD_STRIP;
        end
      end
      OP_LINE: begin
        list_b.length = plan.points;
        list_b.start = pos_after;
        list_b.run = plan.points;
        cmd_kind = CMD_LINE;
      end
      default: begin
        cmd_kind = CMD_EMPTY;
        low_a = 16'd0;
        low_b = 16'd0;
        high_a = 16'd0;
        high_b = 16'd0;
      end
    endcase
  end

  // Lane row for the dealer. A patch's first row goes straight from the descriptor, so that
  // its points reach the lanes while the planner takes the operation, and a later row from the
  // ring stage where it can; the planner then only keeps the books for it.
  assign plan_may_row = (plan.kind == OP_ROW) | (plan.kind == OP_LINE) | (plan.kind == OP_REUSE);

  always_comb begin
    if (accept) begin
      row_valid = (op0_plan.points != 7'd0);
      row_points = op0_plan.points;
      row_short_a = op0_plan.short_a;
      row_short_b = op0_plan.short_b;
      row_table = {(plan_go & plan.first_op & (plan.kind != OP_CULL)) ? patch_seq + 2'd2 : patch_seq + 2'd1,
                   op0_plan.factor};
      row_first = 1'b1;
      row_last = ~op0_plan.more_after;
      row_t0 = op0_plan.t0;
      row_full = pd_l[24*op0_plan.factor +: 24];
      row_delta_a = pd_l[24*op0_plan.factor +: 24] - pd_sa[24*op0_plan.factor +: 24];
      row_delta_b = pd_l[24*op0_plan.factor +: 24] - pd_sb[24*op0_plan.factor +: 24];
      row_map = op0_plan.map;
      row_wait = (plan_go & (n_res != 3'd0)) | (res_left != 3'd0);
    end else if (early_row) begin
      row_valid = (geometry.points != 7'd0);
      row_points = geometry.points;
      row_short_a = geometry.short_a;
      row_short_b = geometry.short_b;
      row_table = {plan.first_op ? patch_seq + 2'd1 : patch_seq, geometry.factor};
      row_first = 1'b0;
      row_last = ~geometry.more_after;
      row_t0 = geometry.t0;
      row_full = factor_word(fl, geometry.factor);
      row_delta_a = factor_word(fl, geometry.factor) - factor_word(fsa, geometry.factor);
      row_delta_b = factor_word(fl, geometry.factor) - factor_word(fsb, geometry.factor);
      row_map = geometry.map;
      row_wait = 1'b0;
    end else begin
      row_valid = plan_done & (emit_points != 7'd0) & ~plan.row_sent;
      row_points = emit_points;
      row_short_a = plan.short_a;
      row_short_b = plan.short_b;
      row_table = {plan.first_op ? patch_seq + 2'd1 : patch_seq, plan.factor};
      row_first = plan.first_op;
      row_last = ~(plan.more_after | fresh_next);
      // The descriptor still holds this operation's patch: a new one is taken only as the
      // planner finishes the last operation of the one before
      row_t0 = plan.t0;
      row_full = factor_word(fl, plan.factor);
      row_delta_a = factor_word(fl, plan.factor) - factor_word(fsa, plan.factor);
      row_delta_b = factor_word(fl, plan.factor) - factor_word(fsb, plan.factor);
      row_map = plan.map;
      row_wait = (n_res != 3'd0);
    end
  end

  // A patch's length is final at its last operation, or earlier at the operation after which no
  // row follows while it ends below 113 positions: a later operation could then add positions only
  // by a resend or the fresh walk of a reused side, and neither happens below 113. The merge can
  // then send the patch's last position without waiting for the operations that only stitch.
  logic length_final;
  logic closes;
  logic closed_before;

  assign closes = plan.last_op | (~plan.more_after & (pos_next[15:7] == 9'd0) & (pos_next[6:0] <= 7'd112));

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_before <= 1'b0;
    end else if (plan_go) begin
      closed_before <= (closed_before & ~plan.first_op) | (plan_done & closes);
    end
  end

  assign length_final = (closed_before & ~plan.first_op) | (plan_done & closes);

  // Patch bounds go out a cycle after the plan, with the resends of the same operation, so that
  // the merge never sees a position before its resend. Once the length is final, every later
  // operation of the patch sends it closed again.
  always_ff @(posedge clk) begin
    if (rst) begin
      patch_open <= 1'b0;
      patch_grow <= 1'b0;
      patch_close <= 1'b0;
    end else begin
      patch_open <= plan_done & plan.first_op;
      patch_grow <= plan_go;
      patch_close <= plan_go & length_final;
    end
  end

  always_ff @(posedge clk) begin
    patch_info <= {desc_tag, desc_handle, desc_domain == 2'd2};
    patch_length <= pos_next;
  end

  // Planner position and phase
  logic position_clk;

  clock_gate u_position_gate (
    .clk     (clk),
    .en      (plan_go | rst),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      pos <= 16'd0;
      pos_limit <= -17'sd113;
      stitch_phase <= 1'b0;
      patch_live <= 1'b0;
    end else begin
      pos <= pos_next;
      pos_limit <= limit_next;
      stitch_phase <= (plan.kind == OP_STITCH) & ~stitch_phase;
      patch_live <= ~plan_done | ~plan.last_op;
    end
  end

  // Patch count and command state
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_seen <= 1'b0;
      patch_number <= 2'd0;
      patch_seq <= 2'd0;
    end else if (plan_go) begin
      if (plan.first_op) begin
        patch_number <= patch_number + 2'd1;
      end
      // Number only patches with rows, so that the rows in the dealer's window, from at most
      // three patches, never share a step table across patches
      if (plan.first_op & (plan.kind != OP_CULL)) begin
        patch_seq <= patch_seq + 2'd1;
      end
      if (cmd_kind != CMD_LIST) begin
        cmd_seen <= 1'b1;
      end
      if (plan.first_op & (cmd_kind == CMD_LIST)) begin
        cmd_seen <= 1'b0;
      end
    end
  end

  // Ring 0 and row starts, and the patch tag
  always_ff @(posedge clk) begin
    if (plan_go) begin
      if ((plan.kind == OP_ROW) & (plan.put_last == PUT_START)) begin
        start_pos <= last_corner.pos;
      end
      if (plan.mark_row0) begin
        row0_start <= pos_after;
      end
      if (plan.mark_row1) begin
        row1_start <= pos_after;
      end
      if (plan.first_op) begin
        patch_tag <= desc_tag;
        patch_lines <= (desc_domain == 2'd2);
      end
    end
  end

  // Gate the plan's data registers: next corners, command register and resend base
  logic [4:0] go_clk;

  for (genvar g = 0; g < 5; g++) begin : g_go_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (plan_go),
      .scan_en (scan_en),
      .gclk    (go_clk[g])
    );
  end

  always_ff @(posedge go_clk[0]) begin
    edge_next <= upd[1];
  end

  always_ff @(posedge go_clk[1]) begin
    zero_next <= upd[3];
  end

  // Center entries, one gate each
  for (genvar i = 0; i < 4; i++) begin : g_center
    logic entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (plan_go & center_we[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      center[i] <= center_wd[i];
    end
  end

  // Corners of the two rings next to the innermost one
  logic near_clk;
  logic inner_clk;

  clock_gate u_near_gate (
    .clk     (clk),
    .en      (plan_go & (plan.kind == OP_ROW) & (plan.put_last == PUT_NEAR)),
    .scan_en (scan_en),
    .gclk    (near_clk)
  );

  clock_gate u_inner_gate (
    .clk     (clk),
    .en      (plan_go & (plan.kind == OP_ROW) & (plan.put_last == PUT_INNER)),
    .scan_en (scan_en),
    .gclk    (inner_clk)
  );

  always_ff @(posedge near_clk) begin
    near_entry <= last_corner;
  end

  always_ff @(posedge inner_clk) begin
    inner_entry <= last_corner;
  end

  // Resends and cache writes, one cycle after the plan
  always_ff @(posedge clk) begin
    if (rst) begin
      res_count <= 3'd0;
      res_done <= 2'd0;
      wr_valid <= 2'd0;
    end else begin
      if (plan_go) begin
        res_count <= n_res;
        res_done <= 2'd0;
      end else if ((res_count != {1'b0, res_done}) & resend_space) begin
        res_done <= res_done + 2'd2;
        if (res_count <= {1'b0, res_done} + 3'd2) begin
          res_count <= 3'd0;
          res_done <= 2'd0;
        end
      end
      wr_valid <= 2'd0;
      if (plan_go & (plan.kind == OP_ROW)) begin
        wr_valid[0] <= (plan.put_first == 2'd2);
        wr_valid[1] <= (plan.put_last == PUT_CACHE);
      end
    end
  end

  always_ff @(posedge go_clk[3]) begin
    res_base <= pos_now[9:0];
    res_number <= plan.first_op ? patch_number + 2'd1 : patch_number;
  end

  // Resent coordinates by queue slot
  logic [3:0]       res_uv_we;
  logic [3:0][31:0] res_uv_in;

  always_comb begin
    res_uv_we = 4'd0;
    res_uv_in = '0;
    for (int i = 0; i < 4; i++) begin
      if (resend[i]) begin
        res_uv_we[res_index[i][1:0]] = 1'b1;
        res_uv_in[res_index[i][1:0]] = {upd[i].v, upd[i].u};
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_res_uv
    logic slot_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (plan_go & res_uv_we[k]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      res_uv[k] <= res_uv_in[k];
    end
  end

  // Cache write corners
  logic [1:0] write_clk;

  for (genvar g = 0; g < 2; g++) begin : g_write_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (plan_go & (plan.kind == OP_ROW)),
      .scan_en (scan_en),
      .gclk    (write_clk[g])
    );
  end

  always_ff @(posedge write_clk[0]) begin
    wr_ring <= plan.r;
    wr_data[0] <= first_corner;
  end

  always_ff @(posedge write_clk[1]) begin
    wr_bank <= plan.bank_last;
    wr_data[1] <= last_corner;
  end

  // Resend pushes: two a cycle in position order
  always_comb begin
    logic [2:0] left;
    left = res_count - {1'b0, res_done};
    for (int k = 0; k < 2; k++) begin
      logic [2:0] idx;
      idx = {1'b0, res_done} + 3'(k);
      resend_push[k] = resend_space & (left > 3'(k));
      resend_data[k] = {res_number, res_base + {7'd0, idx}, res_uv[idx[1:0]]};
    end
  end

  // Reuse cache ports: reads of the ring stage's operation and corner writes of the last plan
  always_comb begin
    rc_ce = fetch_ce;
    rc_we = 4'd0;
    rc_addr = '0;
    rc_wd = '0;
    for (int b = 0; b < 4; b++) begin
      rc_addr[8*b +: 8] = {2'b00, fetch_ring};
    end
    // Bank 0 takes only corner 0 of wedge 0's rows, banks 1 to 3 only the rows' last corners
    rc_wd[63:0] = {16'd0, wr_data[0]};
    if (wr_valid[0]) begin
      rc_ce[0] = 1'b1;
      rc_we[0] = 1'b1;
      rc_addr[7:0] = {2'b00, wr_ring};
    end
    for (int b = 1; b < 4; b++) begin
      rc_wd[64*b +: 64] = {16'd0, wr_data[1]};
      if (wr_valid[1] & (wr_bank == 2'(b))) begin
        rc_ce[b] = 1'b1;
        rc_we[b] = 1'b1;
        rc_addr[8*b +: 8] = {2'b00, wr_ring};
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Commands: the planner's lists queue up, and each strip is formed at the queue's end from
  // the list before it and its own

  // Move the command register into a full list queue when the strip register is free or taken this
  // cycle, since the queue's head leaves then. The planner then loses no cycle at each strip while
  // the index path keeps the queue full.
  assign creg_moves = creg_valid & ((int'(list_count) < CMDS) | ~cmd.valid | sc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      creg_valid <= 1'b0;
    end else begin
      if (creg_moves) begin
        creg_valid <= 1'b0;
      end
      if (plan_go) begin
        creg_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge go_clk[2]) begin
    creg_kind <= cmd_kind;
    creg_list <= list_b;
    creg_first <= (cmd_kind != CMD_LIST) & (plan.first_op | ~cmd_seen);
    creg_last <= plan.last_cmd & (cmd_kind != CMD_LIST);
    creg_tag <= plan.first_op ? desc_tag : patch_tag;
    creg_lines <= plan.first_op ? (desc_domain == 2'd2) : patch_lines;
  end

  always_ff @(posedge go_clk[3]) begin
    creg_low_a <= low_a;
    creg_low_b <= low_b;
    creg_high_a <= high_a;
  end

  always_ff @(posedge go_clk[4]) begin
    logic [16:0] bound;
    // A list names corners checked in this operation or the one before
    bound = plan.first_op ? 17'h1ff80 : ({1'b0, last_pos} - 17'd112);
    last_pos <= pos_now;
    creg_high_b <= high_b;
    creg_floor <= bound[16] ? 16'd0 : bound[15:0];
  end

  // List queue
  always_ff @(posedge clk) begin
    if (rst) begin
      list_count <= '0;
      list_read <= '0;
      list_write <= '0;
    end else begin
      if (creg_moves) begin
        list_write <= QB'((int'(list_write) + 1) % CMDS);
      end
      if (list_pop) begin
        list_read <= QB'((int'(list_read) + 1) % CMDS);
      end
      list_count <= (QB + 1)'(int'(list_count) + int'(creg_moves) - int'(list_pop));
    end
  end

  localparam int QUEUE_BITS = $bits(queued_t);
  localparam int QUEUE_SPLIT = QUEUE_BITS / 2;

  queued_t queue_in;

  // Form the entry from the command register
  always_comb begin
    queue_in.kind = creg_kind;
    queue_in.tag = creg_tag;
    queue_in.first = creg_first;
    queue_in.last = creg_last;
    queue_in.lines = creg_lines;
    queue_in.list = creg_list;
    queue_in.low = (creg_low_a < creg_low_b) ? creg_low_a : creg_low_b;
    queue_in.high = (creg_high_a > creg_high_b) ? creg_high_a : creg_high_b;
    queue_in.floor = creg_floor;
  end

  // Gate each queue entry in two halves
  for (genvar i = 0; i < CMDS; i++) begin : g_queue
    logic [1:0] entry_clk;

    for (genvar g = 0; g < 2; g++) begin : g_gate
      clock_gate u_gate (
        .clk     (clk),
        .en      (creg_moves & (list_write == QB'(i))),
        .scan_en (scan_en),
        .gclk    (entry_clk[g])
      );
    end

    always_ff @(posedge entry_clk[0]) begin
      list_queue[i][QUEUE_SPLIT-1:0] <= queue_in[QUEUE_SPLIT-1:0];
    end

    always_ff @(posedge entry_clk[1]) begin
      list_queue[i][QUEUE_BITS-1:QUEUE_SPLIT] <= queue_in[QUEUE_BITS-1:QUEUE_SPLIT];
    end
  end

  // Strip command register: A is the list popped before
  assign list_head = list_queue[list_read];
  assign list_pop = (list_count != '0) & ((list_head.kind == CMD_LIST) | ~cmd.valid | (sc_valid & sc_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd.valid <= 1'b0;
      prev_live <= 1'b0;
    end else begin
      if (sc_valid & sc_ready) begin
        cmd.valid <= 1'b0;
      end
      if (list_pop) begin
        if (list_head.kind != CMD_LIST) begin
          cmd.valid <= 1'b1;
        end
        prev_live <= ~list_head.last;
      end
    end
  end

  // Command fields below the valid bit, gated in even slices
  localparam int CMD_BITS = $bits(command_t) - 1;
  localparam int CMD_GATES = (CMD_BITS + 63) / 64;
  localparam int CMD_SLICE = (CMD_BITS + CMD_GATES - 1) / CMD_GATES;

  // The load value's valid bit is not used
  /* verilator lint_off UNUSEDSIGNAL */
  command_t cmd_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic     cmd_load;

  assign cmd_load = list_pop & (list_head.kind != CMD_LIST);

  always_comb begin
    cmd_in.valid = 1'b1;
    cmd_in.kind = list_head.kind;
    cmd_in.tag = list_head.tag;
    cmd_in.first = list_head.first;
    cmd_in.last = list_head.last;
    cmd_in.lines = list_head.lines;
    cmd_in.a = (list_head.kind == CMD_STRIP) ? prev_list
               : ((list_head.kind == CMD_LINE) ? list_head.list : list_t'('0));
    cmd_in.b = (list_head.kind == CMD_STRIP) ? list_head.list : list_t'('0);
    cmd_in.oldest = ((list_head.kind == CMD_STRIP) & (prev_low < list_head.low)) ? prev_low : list_head.low;
    cmd_in.newest = ((list_head.kind == CMD_STRIP) & (prev_high > list_head.high)) ? prev_high : list_head.high;
  end

  for (genvar s = 0; s < CMD_GATES; s++) begin : g_cmd
    localparam int LOW = CMD_SLICE * s;
    localparam int HIGH = (LOW + CMD_SLICE < CMD_BITS) ? LOW + CMD_SLICE - 1 : CMD_BITS - 1;
    logic slice_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (cmd_load),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      cmd[HIGH:LOW] <= cmd_in[HIGH:LOW];
    end
  end

  // List popped before, for the next strip
  logic [1:0] prev_clk;

  for (genvar g = 0; g < 2; g++) begin : g_prev_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (list_pop),
      .scan_en (scan_en),
      .gclk    (prev_clk[g])
    );
  end

  always_ff @(posedge prev_clk[0]) begin
    prev_list <= list_head.list;
  end

  always_ff @(posedge prev_clk[1]) begin
    prev_low <= list_head.low;
    prev_high <= list_head.high;
    prev_tag <= list_head.tag;
  end

  assign sc_valid = cmd.valid;
  assign sc_kind = cmd.kind;
  assign sc_tag = cmd.tag;
  assign sc_first = cmd.first;
  assign sc_last = cmd.last;
  assign sc_lines = cmd.lines;
  assign sc_a_length = cmd.a.length;
  assign sc_a_head_valid = cmd.a.head_valid;
  assign sc_a_head = cmd.a.head;
  assign sc_a_start = cmd.a.start;
  assign sc_a_run = cmd.a.run;
  assign sc_a_desc = cmd.a.desc;
  assign sc_a_tail_valid = cmd.a.tail_valid;
  assign sc_a_tail = cmd.a.tail;
  assign sc_b_length = cmd.b.length;
  assign sc_b_head_valid = cmd.b.head_valid;
  assign sc_b_head = cmd.b.head;
  assign sc_b_start = cmd.b.start;
  assign sc_b_run = cmd.b.run;
  assign sc_b_desc = cmd.b.desc;
  assign sc_b_tail_valid = cmd.b.tail_valid;
  assign sc_b_tail = cmd.b.tail;
  assign sc_oldest = cmd.oldest;
  assign sc_newest = cmd.newest;

  // Floor of the oldest patch with commands still to issue: its unaccepted command, the list
  // that the next command takes as A, and the bound kept with the oldest queued list, which
  // also holds for every later list. The planner's own bound applies when nothing waits. The
  // minimum is formed over two cycles; a floor from earlier is lower, so it still holds.
  logic        floor_valid_a;
  logic [7:0]  floor_tag_a;
  logic [15:0] floor_low_a;
  logic [15:0] floor_low_b;
  logic [15:0] floor_low_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      floor_valid_a <= 1'b0;
      seq_floor_valid <= 1'b0;
    end else begin
      floor_valid_a <= cmd.valid | prev_live | (list_count != '0) | creg_valid | patch_live;
      seq_floor_valid <= floor_valid_a;
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] head;
    logic [15:0] c_plan;
    logic [15:0] c_creg;
    logic [15:0] c_list;
    logic [15:0] c_prev;
    logic [16:0] plan_bound;
    plan_bound = {1'b0, last_pos} - 17'd112;
    head = cmd.valid ? cmd.tag : (prev_live ? prev_tag
           : ((list_count != '0) ? list_head.tag : (creg_valid ? creg_tag : patch_tag)));
    c_plan = (patch_live & (patch_tag == head)) ? (plan_bound[16] ? 16'd0 : plan_bound[15:0]) : 16'hffff;
    c_creg = (creg_valid & (creg_tag == head)) ? creg_floor : 16'hffff;
    c_list = ((list_count != '0) & (list_head.tag == head)) ? list_head.floor : 16'hffff;
    c_prev = (prev_live & (prev_tag == head)) ? prev_low : 16'hffff;
    floor_tag_a <= head;
    floor_low_a <= (c_plan < c_creg) ? c_plan : c_creg;
    floor_low_b <= (c_list < c_prev) ? c_list : c_prev;
    floor_low_c <= cmd.valid ? cmd.oldest : 16'hffff;
    seq_floor_tag <= floor_tag_a;
    if ((floor_low_a < floor_low_b) & (floor_low_a < floor_low_c)) begin
      seq_floor <= floor_low_a;
    end else begin
      seq_floor <= (floor_low_b < floor_low_c) ? floor_low_b : floor_low_c;
    end
  end

  assign idle = ~accept & ~fetch_valid & ~ring_valid & ~plan_valid & (res_count == 3'd0)
                & ~creg_valid & (list_count == '0) & ~cmd.valid;

endmodule
