// Connectivity unit
module connectivity (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sc_valid,
  output logic         sc_ready,
  input  logic [1:0]   sc_kind,
  input  logic [7:0]   sc_tag,
  input  logic         sc_first,
  input  logic         sc_last,
  input  logic         sc_lines,
  input  logic [6:0]   sc_a_length,
  input  logic         sc_a_head_valid,
  input  logic [15:0]  sc_a_head,
  input  logic [15:0]  sc_a_start,
  input  logic [6:0]   sc_a_run,
  input  logic         sc_a_desc,
  input  logic         sc_a_tail_valid,
  input  logic [15:0]  sc_a_tail,
  input  logic [6:0]   sc_b_length,
  input  logic         sc_b_head_valid,
  input  logic [15:0]  sc_b_head,
  input  logic [15:0]  sc_b_start,
  input  logic [6:0]   sc_b_run,
  input  logic         sc_b_desc,
  input  logic         sc_b_tail_valid,
  input  logic [15:0]  sc_b_tail,
  input  logic [15:0]  sc_oldest,
  input  logic [15:0]  sc_newest,
  input  logic         seq_floor_valid,
  input  logic [7:0]   seq_floor_tag,
  input  logic [15:0]  seq_floor,
  output logic         ix_valid,
  input  logic         ix_ready,
  output logic [5:0]   ix_count,
  output logic [383:0] ix_data,
  output logic [15:0]  ix_oldest,
  output logic [15:0]  ix_newest,
  output logic [7:0]   ix_tag,
  output logic         ix_first,
  output logic         ix_last,
  output logic         ix_lines,
  output logic         wk_floor_valid,
  output logic [7:0]   wk_floor_tag,
  output logic [15:0]  wk_floor,
  output logic         idle
);

  localparam int SLOTS = 16;
  localparam int DEPTH = 3;

  localparam logic [1:0] KIND_LINE = 2'd1;

  localparam logic [1:0] MAJOR_FIRST = 2'd0;
  localparam logic [1:0] MAJOR_NEAR = 2'd1;
  localparam logic [1:0] MAJOR_FAR = 2'd2;
  localparam logic [1:0] MAJOR_MID = 2'd3;

  localparam logic [1:0] MINOR_FIRST = 2'd0;
  localparam logic [1:0] MINOR_LAST = 2'd1;
  localparam logic [1:0] MINOR_MID = 2'd2;

  localparam logic [8:0] KEY_NONE = 9'h1ff;
  localparam logic [15:0] VALUE_NONE = 16'hffff;

  // Position list as sent, low bytes only
  typedef struct packed {
    logic [6:0] length;
    logic       head_valid;
    logic [7:0] head;
    logic [7:0] start;
    logic [6:0] run;
    logic       desc;
    logic       tail_valid;
    logic [7:0] tail;
  } side_t;

  // Queued command, sides named major (more segments) and minor. A descending list is kept
  // complemented, so that its positions step up by one like an ascending one.
  typedef struct packed {
    logic        empty;
    logic        segments;
    logic        lines;
    logic        first;
    logic        last;
    logic [7:0]  tag;
    logic [7:0]  total;
    logic [5:0]  prefix;
    logic [6:0]  minor;
    logic        swap;
    logic        major_head;
    logic        major_desc;
    logic        minor_desc;
    logic [7:0]  major_near;
    logic [7:0]  major_far;
    logic [7:0]  minor_base;
    logic [7:0]  major_first;
    logic [7:0]  minor_first;
    logic [7:0]  minor_last;
    logic [7:0]  major_last;
    logic        major_inner_valid;
    logic        minor_inner_valid;
    logic [7:0]  major_inner;
    logic [7:0]  minor_inner;
    logic [15:0] oldest;
    logic [15:0] newest;
  } command_t;

  // Base of a run, so that element k lies at base + k in the complemented form
  function automatic logic [7:0] run_base(input logic [7:0] start, input logic head_valid,
                                          input logic desc);
    run_base = desc ? ~(start + {7'd0, head_valid}) : (start - {7'd0, head_valid});
  endfunction

  // Find the end points of a list, which do not depend on its run length
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] side_first(input side_t side);
    if (side.head_valid) begin
      side_first = side.head ^ {8{side.desc}};
    end else if ((side.length == 7'd1) && side.tail_valid) begin
      side_first = side.tail ^ {8{side.desc}};
    end else begin
      side_first = run_base(side.start, side.head_valid, side.desc);
    end
  endfunction

  function automatic logic [7:0] side_last(input side_t side);
    if ((side.length == 7'd1) && side.head_valid) begin
      side_last = side.head ^ {8{side.desc}};
    end else if (side.tail_valid) begin
      side_last = side.tail ^ {8{side.desc}};
    end else begin
      side_last = run_base(side.start, side.head_valid, side.desc) + {1'b0, side.length - 7'd1};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Order positions by their distance from the command's oldest one. This relies on a command
  // spanning at most 255 positions.
  function automatic logic [8:0] order_key(input logic [7:0] position, input logic [7:0] oldest);
    order_key = {position < oldest, position};
  endfunction

  function automatic logic [8:0] lower_key(input logic [8:0] first, input logic [8:0] second);
    lower_key = (second < first) ? second : first;
  endfunction

  function automatic logic [15:0] lower_value(input logic [15:0] first, input logic [15:0] second);
    lower_value = (second < first) ? second : first;
  endfunction

  // Rebuild a full position from its order key
  function automatic logic [15:0] key_value(input logic [8:0] key, input logic [7:0] oldest_high);
    key_value = {oldest_high + {7'd0, key[8]}, key[7:0]};
  endfunction

  // Prepare an incoming command
  side_t      in_a;
  side_t      in_b;
  side_t      in_major;
  side_t      in_minor;
  logic       in_segments;
  logic [6:0] in_alpha;
  logic [6:0] in_beta;
  logic       in_swap;
  logic [6:0] in_excess;
  logic [5:0] in_prefix;
  logic [6:0] in_minor_count;
  logic [7:0] in_major_base;
  command_t   incoming;

  assign in_segments = sc_kind == KIND_LINE;
  assign in_a = '{sc_a_length, sc_a_head_valid, sc_a_head[7:0], sc_a_start[7:0], sc_a_run,
                  sc_a_desc, sc_a_tail_valid, sc_a_tail[7:0]};
  assign in_b = '{sc_b_length, sc_b_head_valid, sc_b_head[7:0], sc_b_start[7:0], sc_b_run,
                  sc_b_desc, sc_b_tail_valid, sc_b_tail[7:0]};

  // Put every step of a line command on the first list, whose second list is not read
  assign in_alpha = in_a.length - 7'd1;
  assign in_beta = in_b.length - 7'd1;
  assign in_swap = !in_segments && (in_beta > in_alpha);
  assign in_excess = in_swap ? (in_beta - in_alpha) : (in_alpha - in_beta);
  assign in_prefix = in_segments ? 6'd0 : in_excess[6:1];
  assign in_minor_count = in_segments ? 7'd0 : in_swap ? in_alpha : in_beta;
  assign in_major = in_swap ? in_b : in_a;
  assign in_minor = in_swap ? in_a : in_b;
  assign in_major_base = run_base(in_major.start, in_major.head_valid, in_major.desc) +
                         {2'd0, in_prefix};

  always_comb begin
    incoming.empty = sc_kind[1];
    incoming.segments = in_segments;
    incoming.lines = sc_lines;
    incoming.first = sc_first;
    incoming.last = sc_last;
    incoming.tag = sc_tag;
    incoming.total = {1'b0, in_alpha} + (in_segments ? 8'd0 : {1'b0, in_beta});
    incoming.prefix = in_prefix;
    incoming.minor = in_minor_count;
    incoming.swap = in_swap;
    incoming.major_head = in_major.head_valid;
    incoming.major_desc = in_major.desc;
    incoming.minor_desc = in_minor.desc;
    incoming.major_near = in_major_base;
    incoming.major_far = in_major_base - {1'b0, in_minor_count};
    incoming.minor_base = run_base(in_minor.start, in_minor.head_valid, in_minor.desc);
    incoming.major_first = side_first(in_major);
    incoming.minor_first = side_first(in_minor);
    incoming.minor_last = side_last(in_minor);
    incoming.major_last = side_last(in_major) ^ {8{in_major.desc}};
    incoming.major_inner_valid = (in_major.desc ? in_major.tail_valid : in_major.head_valid) &&
                                 (in_major.run != 7'd0);
    incoming.minor_inner_valid = (in_minor.desc ? in_minor.tail_valid : in_minor.head_valid) &&
                                 (in_minor.run != 7'd0);
    incoming.major_inner = in_major.desc ? (in_major.start - {1'b0, in_major.run} + 8'd1) :
                                           in_major.start;
    incoming.minor_inner = in_minor.desc ? (in_minor.start - {1'b0, in_minor.run} + 8'd1) :
                                           in_minor.start;
    incoming.oldest = sc_oldest;
    incoming.newest = sc_newest;
  end

  // Only the low byte of a position names an index
  logic unused_bits;
  assign unused_bits = ^{sc_a_head[15:8], sc_a_start[15:8], sc_a_tail[15:8],
                         sc_b_head[15:8], sc_b_start[15:8], sc_b_tail[15:8], in_excess[0]};

  // Command queue and the head command's progress
  command_t [DEPTH-1:0] command;
  logic [DEPTH-1:0]   filled;
  logic [7:0]         remaining;
  logic signed [9:0]  offset;
  logic               at_start;
  logic               at_second;
  logic [7:0]         low_major;
  logic [7:0]         low_minor;
  logic               low_minor_zero;
  logic               low_minor_end;

  command_t head;
  command_t next;

  assign head = command[0];
  assign next = command[1];

  // Form the group from the head command's steps, then the next command's while slots remain
  logic       stage_take;
  logic       zero_group;
  logic       head_ends;
  logic [4:0] head_slots;
  logic [4:0] space;
  logic       merge;
  logic [8:0] reach;
  logic       next_ends;
  logic [4:0] next_slots;
  logic [4:0] group_slots;
  logic       head_continues;
  logic       next_continues;
  logic [1:0] pop;
  logic       issue;
  logic [5:0] group_count;
  logic       group_first;
  logic       group_last;

  // Join two commands in one group only while together they fit the batcher's window, measured
  // to the end of the newest vertex's beat, so that a row can be closed between any two groups
  logic [16:0] cross_next;
  logic [16:0] cross_head;
  logic        span_ok;

  assign cross_next = {1'b0, next.newest | 16'd7} - {1'b0, head.oldest};
  assign cross_head = {1'b0, head.newest | 16'd7} - {1'b0, next.oldest};
  assign span_ok = (cross_next[16] || (cross_next[15:8] == 8'd0)) &&
                   (cross_head[16] || (cross_head[15:8] == 8'd0));

  assign zero_group = head.empty || (head.total == 8'd0);
  assign head_ends = remaining <= 8'd16;
  assign head_slots = head_ends ? remaining[4:0] : 5'd16;
  assign space = 5'd16 - head_slots;
  assign merge = filled[1] && !zero_group && head_ends && (remaining != 8'd16) && !head.last &&
                 !next.empty && (next.total != 8'd0) && span_ok;
  assign reach = {1'b0, remaining} + {1'b0, next.total};
  assign next_ends = reach <= 9'd16;
  assign next_slots = !merge ? 5'd0 : next_ends ? next.total[4:0] : space;
  assign group_slots = zero_group ? 5'd0 : (head_slots + next_slots);
  assign head_continues = !zero_group && !head_ends;
  assign next_continues = merge && !next_ends;
  assign pop = head_continues ? 2'd0 : (merge && next_ends) ? 2'd2 : 2'd1;
  assign issue = filled[0] && stage_take;

  assign group_count = head.segments ? {group_slots, 1'b0} :
                                       ({1'b0, group_slots} + {group_slots, 1'b0});
  assign group_first = head.first && at_start;
  assign group_last = zero_group ? head.last :
                      ((head_ends && head.last) || (merge && next_ends && next.last));

  // Take each command's zipper offset t - prefix at slot 0
  logic [8:0]        next_prefix_sum;
  logic signed [9:0] next_offset;
  logic signed [9:0] head_limit;
  logic signed [9:0] next_limit;
  logic              head_single;
  logic              next_single;

  assign next_prefix_sum = {1'b0, remaining} + {3'd0, next.prefix};
  assign next_offset = -$signed({1'b0, next_prefix_sum});
  assign head_limit = offset - $signed({2'b0, head.minor, 1'b0}) + 10'sd1;
  assign next_limit = next_offset - $signed({2'b0, next.minor, 1'b0}) + 10'sd1;
  assign head_single = (head.prefix == 6'd0) && (head.minor != 7'd0);
  assign next_single = (next.prefix == 6'd0) && (next.minor != 7'd0);

  // Compare each slot's offset with the zipper's bounds. Entry k stands for slot k - 2.
  logic [SLOTS+1:1] head_reach;
  logic [SLOTS+1:1] next_reach;
  logic [SLOTS+1:0] head_past;
  logic [SLOTS+1:0] next_past;

  for (genvar k = 0; k < SLOTS + 2; k++) begin : g_bound
    localparam logic signed [9:0] BOUND = 10'(2 - k);
    if (k > 0) begin : g_reach
      assign head_reach[k] = offset >= BOUND;
      assign next_reach[k] = next_offset >= BOUND;
    end
    assign head_past[k] = head_limit >= BOUND;
    assign next_past[k] = next_limit >= BOUND;
  end

  // Classify each slot's step
  logic [SLOTS-1:0] slot_second;
  logic [1:0]       slot_major_class [SLOTS];
  logic [1:0]       slot_minor_class [SLOTS];
  logic [SLOTS-1:0] slot_major_step;
  logic [SLOTS-1:0] slot_end;

  for (genvar s = 0; s < SLOTS; s++) begin : g_class
    localparam logic [4:0] SLOT = 5'(s);
    localparam logic       ODD = (s % 2) == 1;
    logic second;
    logic early;
    logic minor_zero;
    logic minor_end;
    logic beyond;
    logic parity;
    logic major_zero;
    logic major_head;

    assign second = SLOT >= head_slots;
    assign early = second ? !next_reach[s + 2] : !head_reach[s + 2];
    assign minor_zero = second ? !next_reach[s + 1] : !head_reach[s + 1];
    assign minor_end = second ? next_past[s + 2] : head_past[s + 2];
    assign beyond = second ? next_past[s] : head_past[s];
    assign parity = second ? next_offset[0] : offset[0];
    assign major_head = second ? next.major_head : head.major_head;

    // The major side is still at its first point on step 1 when step 0 was a minor step
    assign major_zero = second ?
                        ((SLOT == head_slots) || ((SLOT == head_slots + 5'd1) && next_single)) :
                        (((s == 0) && (at_start || (at_second && head_single))) ||
                         ((s == 1) && at_start && head_single));

    assign slot_second[s] = second;
    assign slot_major_class[s] = (major_zero && major_head) ? MAJOR_FIRST :
                                 early ? MAJOR_NEAR : beyond ? MAJOR_FAR : MAJOR_MID;
    assign slot_minor_class[s] = minor_zero ? MINOR_FIRST : minor_end ? MINOR_LAST : MINOR_MID;
    assign slot_major_step[s] = early || minor_end || (parity != ODD);
    assign slot_end[s] = second ? (merge && next_ends && (SLOT == group_slots - 5'd1)) :
                                  (head_ends && (SLOT == head_slots - 5'd1));
  end

  // Find the points after the group's last step, for the command that goes on
  /* verilator lint_off UNUSEDSIGNAL */
  command_t          ahead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0] ahead_offset;
  logic [7:0]        ahead_half;
  logic              ahead_early;
  logic              ahead_minor_zero;
  logic              ahead_minor_end;
  logic              ahead_beyond;
  logic              ahead_major_zero;
  logic [7:0]        ahead_major;
  logic [7:0]        ahead_minor;
  logic [7:0]        end_major;
  logic [7:0]        end_minor;

  assign ahead = next_continues ? next : head;
  assign ahead_offset = next_continues ? (10'sd16 - $signed({1'b0, next_prefix_sum})) :
                                         (offset + 10'sd16);
  assign ahead_half = ahead_offset[8:1];
  assign ahead_early = ahead_offset < 10'sd0;
  assign ahead_minor_zero = ahead_offset <= 10'sd0;
  assign ahead_minor_end = ahead_offset >= ($signed({2'b0, ahead.minor, 1'b0}) - 10'sd1);
  assign ahead_beyond = ahead_offset > $signed({2'b0, ahead.minor, 1'b0});
  assign ahead_major_zero = next_continues && (head_slots == 5'd15) && next_single;

  assign ahead_major = (ahead_major_zero && ahead.major_head) ? ahead.major_first :
                       ahead_early ? (ahead.major_near + ahead_offset[7:0]) :
                       ahead_beyond ? (ahead.major_far + ahead_offset[7:0]) :
                       (ahead.major_near + ahead_half);
  assign ahead_minor = ahead_minor_zero ? ahead.minor_first :
                       ahead_minor_end ? ahead.minor_last :
                       (ahead.minor_base + ahead_half + {7'd0, ahead_offset[0]});
  assign end_major = ahead_major ^ {8{ahead.major_desc}};
  assign end_minor = ahead_minor ^ {8{ahead.minor_desc}};

  // Find the oldest position of the head command's part that closes in this group
  logic [7:0] head_low_major;
  logic [7:0] head_low_minor;
  logic       head_zero_major;
  logic       head_zero_minor;
  logic       head_end_minor;
  logic [8:0] closed_key;

  assign head_low_major = at_start ? (head.major_first ^ {8{head.major_desc}}) : low_major;
  assign head_low_minor = at_start ? (head.minor_first ^ {8{head.minor_desc}}) : low_minor;
  assign head_zero_major = at_start || (at_second && head_single);
  assign head_zero_minor = at_start || low_minor_zero;
  assign head_end_minor = at_start ? (head.minor == 7'd0) : low_minor_end;

  always_comb begin
    logic [8:0] low_pair;
    logic [8:0] last_pair;
    logic [8:0] inner_major;
    logic [8:0] inner_minor;
    logic       use_minor;
    use_minor = !head.segments;
    inner_major = (head.major_inner_valid && (head.major_desc || head_zero_major)) ?
                  order_key(head.major_inner, head.oldest[7:0]) : KEY_NONE;
    inner_minor = (head.minor_inner_valid && use_minor &&
                   (head.minor_desc ? !head_end_minor : head_zero_minor)) ?
                  order_key(head.minor_inner, head.oldest[7:0]) : KEY_NONE;
    low_pair = lower_key(order_key(head_low_major, head.oldest[7:0]),
                         use_minor ? order_key(head_low_minor, head.oldest[7:0]) : KEY_NONE);
    last_pair = lower_key(order_key(head.major_last, head.oldest[7:0]),
                          use_minor ? order_key(head.minor_last ^ {8{head.minor_desc}},
                                                head.oldest[7:0]) : KEY_NONE);
    closed_key = lower_key(lower_key(low_pair, last_pair), lower_key(inner_major, inner_minor));
  end

  // Find the oldest position of the final part, leaving out the points after the group
  logic [7:0] final_low_major;
  logic [7:0] final_low_minor;
  logic       final_zero_major;
  logic       final_zero_minor;
  logic       final_end_minor;
  logic [8:0] open_key;
  logic [8:0] final_key;
  logic       final_valid;
  logic       final_open;

  assign final_low_major = next_continues ? (next.major_first ^ {8{next.major_desc}}) :
                                            head_low_major;
  assign final_low_minor = next_continues ? (next.minor_first ^ {8{next.minor_desc}}) :
                                            head_low_minor;
  assign final_zero_major = next_continues || head_zero_major;
  assign final_zero_minor = next_continues || head_zero_minor;
  assign final_end_minor = next_continues ? (next.minor == 7'd0) : head_end_minor;

  always_comb begin
    logic [8:0] low_pair;
    logic [8:0] inner_major;
    logic [8:0] inner_minor;
    logic       use_minor;
    use_minor = !head.segments;
    inner_major = (ahead.major_inner_valid && !ahead.major_desc && final_zero_major &&
                   !ahead_major_zero) ? order_key(ahead.major_inner, ahead.oldest[7:0]) : KEY_NONE;
    inner_minor = (ahead.minor_inner_valid && use_minor &&
                   (ahead.minor_desc ? (ahead_minor_end && !final_end_minor) :
                                       (final_zero_minor && !ahead_minor_zero))) ?
                  order_key(ahead.minor_inner, ahead.oldest[7:0]) : KEY_NONE;
    low_pair = lower_key(order_key(final_low_major, ahead.oldest[7:0]),
                         use_minor ? order_key(final_low_minor, ahead.oldest[7:0]) : KEY_NONE);
    open_key = lower_key(low_pair, lower_key(inner_major, inner_minor));
  end

  assign final_valid = zero_group || head_continues || merge;
  assign final_open = head_continues || next_continues;
  assign final_key = zero_group ? {1'b0, head.oldest[7:0]} :
                     (merge && next_ends) ? {1'b0, next.oldest[7:0]} : open_key;

  // Shift the queue by the commands that the group finishes, and append the incoming one
  logic [1:0]       shift;
  logic             push;
  logic [1:0]       fill_count;
  logic [1:0]       kept;
  command_t         command_next [DEPTH];
  logic [DEPTH-1:0] filled_next;

  assign shift = issue ? pop : 2'd0;
  assign push = sc_valid && sc_ready;
  always_comb begin
    fill_count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      fill_count = fill_count + {1'b0, filled[k]};
    end
  end
  assign kept = fill_count - shift;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      command_next[k] = incoming;
      for (int j = 0; j < DEPTH; j++) begin
        if ((j == k + int'(shift)) && filled[j]) begin
          command_next[k] = command[j];
        end
      end
      filled_next[k] = (2'(k) < kept) || ((2'(k) == kept) && push);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      sc_ready <= 1'b0;
    end else begin
      filled <= filled_next;
      sc_ready <= !filled_next[DEPTH-1];
    end
  end

  // Gate each command slot, which holds while it is filled and the queue does not shift
  localparam int COMMAND_BITS = $bits(command_t);
  localparam int COMMAND_SLICE = 48;

  logic [DEPTH-1:0] command_load;

  for (genvar k = 0; k < DEPTH; k++) begin : g_command
    assign command_load[k] = (shift != 2'd0) || !filled[k];

    for (genvar g = 0; g < COMMAND_BITS / COMMAND_SLICE; g++) begin : g_slice
      logic command_clock;

      clock_gate u_command_gate (
        .clk     (clk),
        .en      (command_load[k]),
        .scan_en (scan_en),
        .gclk    (command_clock)
      );

      always_ff @(posedge command_clock) begin
        command[k][COMMAND_SLICE*g +: COMMAND_SLICE] <=
          command_next[k][COMMAND_SLICE*g +: COMMAND_SLICE];
      end
    end
  end

  // Advance the head command's progress
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      offset <= '0;
      at_start <= 1'b0;
      at_second <= 1'b0;
    end else if (issue && head_continues) begin
      remaining <= remaining - 8'd16;
      offset <= offset + 10'sd16;
      at_start <= 1'b0;
      at_second <= 1'b0;
    end else if (issue && next_continues) begin
      remaining <= reach[7:0] - 8'd16;
      offset <= ahead_offset;
      at_start <= 1'b0;
      at_second <= head_slots == 5'd15;
    end else if (issue || !filled[0]) begin
      remaining <= command_next[0].total;
      offset <= -$signed({4'd0, command_next[0].prefix});
      at_start <= 1'b1;
      at_second <= 1'b0;
    end
  end

  // Keep the points where the head command goes on
  always_ff @(posedge clk) begin
    if (issue && (head_continues || next_continues)) begin
      low_major <= end_major;
      low_minor <= end_minor;
      low_minor_zero <= ahead_minor_zero;
      low_minor_end <= ahead_minor_end;
    end
  end

  // Stage register: the group's slot classes and the values of its two commands
  logic             stage_valid;
  logic [SLOTS-1:0] stage_second;
  logic [1:0]       stage_major_class [SLOTS];
  logic [1:0]       stage_minor_class [SLOTS];
  logic [SLOTS-1:0] stage_major_step;
  logic [SLOTS-1:0] stage_end;
  logic [7:0]       stage_major_near [2];
  logic [7:0]       stage_major_far [2];
  logic [7:0]       stage_major_mid [2];
  logic [7:0]       stage_minor_mid [2];
  logic [7:0]       stage_major_first [2];
  logic [7:0]       stage_minor_first [2];
  logic [7:0]       stage_minor_last [2];
  logic [7:0]       stage_major_last [2];
  logic             stage_major_desc [2];
  logic             stage_minor_desc [2];
  logic             stage_swap [2];
  logic             stage_parity [2];
  logic [7:0]       stage_end_major;
  logic [7:0]       stage_end_minor;
  logic [5:0]       stage_count;
  logic [7:0]       stage_tag;
  logic             stage_first;
  logic             stage_last;
  logic             stage_lines;
  logic             stage_segments;
  logic             stage_merge;
  logic             stage_closed_valid;
  logic [8:0]       stage_closed_key;
  logic             stage_final_valid;
  logic [8:0]       stage_final_key;
  logic             stage_final_open;
  logic [15:0]      stage_oldest [2];
  logic [15:0]      stage_newest [2];
  logic             out_take;

  assign out_take = !ix_valid || ix_ready;
  assign stage_take = !stage_valid || out_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_take) begin
      stage_valid <= filled[0];
    end
  end

  // Gate the stage banks
  logic [5:0] stage_clock;

  for (genvar g = 0; g < 6; g++) begin : g_stage
    clock_gate u_stage_gate (
      .clk     (clk),
      .en      (stage_take),
      .scan_en (scan_en),
      .gclk    (stage_clock[g])
    );
  end

  // Take the slot classes
  always_ff @(posedge stage_clock[0]) begin
    for (int s = 0; s < SLOTS; s++) begin
      stage_major_class[s] <= slot_major_class[s];
      stage_minor_class[s] <= slot_minor_class[s];
    end
  end

  // Take the slot flags and the near bases
  always_ff @(posedge stage_clock[1]) begin
    stage_second <= slot_second;
    stage_major_step <= slot_major_step;
    stage_end <= slot_end;
    stage_major_near[0] <= head.major_near + offset[7:0];
    stage_major_near[1] <= next.major_near + next_offset[7:0];
  end

  // Add the offsets to the far and middle bases
  always_ff @(posedge stage_clock[2]) begin
    stage_major_far[0] <= head.major_far + offset[7:0];
    stage_major_mid[0] <= head.major_near + offset[8:1];
    stage_minor_mid[0] <= head.minor_base + offset[8:1];
    stage_major_far[1] <= next.major_far + next_offset[7:0];
    stage_major_mid[1] <= next.major_near + next_offset[8:1];
    stage_minor_mid[1] <= next.minor_base + next_offset[8:1];
    stage_major_first[0] <= head.major_first;
    stage_major_first[1] <= next.major_first;
  end

  // Take the end points and flags of both commands
  always_ff @(posedge stage_clock[3]) begin
    stage_parity[0] <= offset[0];
    stage_parity[1] <= next_offset[0];
    stage_minor_first[0] <= head.minor_first;
    stage_minor_last[0] <= head.minor_last;
    stage_major_last[0] <= head.major_last;
    stage_major_desc[0] <= head.major_desc;
    stage_minor_desc[0] <= head.minor_desc;
    stage_swap[0] <= head.swap;
    stage_minor_first[1] <= next.minor_first;
    stage_minor_last[1] <= next.minor_last;
    stage_major_last[1] <= next.major_last;
    stage_major_desc[1] <= next.major_desc;
    stage_minor_desc[1] <= next.minor_desc;
    stage_swap[1] <= next.swap;
  end

  // Take the commands' position ranges
  always_ff @(posedge stage_clock[4]) begin
    stage_oldest[0] <= head.oldest;
    stage_newest[0] <= head.newest;
    stage_oldest[1] <= next.oldest;
    stage_newest[1] <= next.newest;
  end

  // Take the group's fields and floor keys
  always_ff @(posedge stage_clock[5]) begin
    stage_end_major <= end_major;
    stage_end_minor <= end_minor;
    stage_count <= group_count;
    stage_tag <= head.tag;
    stage_first <= group_first;
    stage_last <= group_last;
    stage_lines <= head.lines;
    stage_segments <= head.segments;
    stage_merge <= merge;
    stage_closed_valid <= !zero_group && head_ends;
    stage_closed_key <= closed_key;
    stage_final_valid <= final_valid;
    stage_final_key <= final_key;
    stage_final_open <= final_open;
  end

  // Build each slot's positions
  logic [7:0] slot_major [SLOTS+1];
  logic [7:0] slot_minor [SLOTS+1];
  logic [7:0] slot_index [3*SLOTS];

  assign slot_major[SLOTS] = stage_end_major;
  assign slot_minor[SLOTS] = stage_end_minor;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    connectivity_slot #(
      .SLOT (s)
    ) u_slot (
      .second         (stage_second[s]),
      .major_class    (stage_major_class[s]),
      .minor_class    (stage_minor_class[s]),
      .major_step     (stage_major_step[s]),
      .step_end       (stage_end[s]),
      .major_near     ({stage_major_near[1], stage_major_near[0]}),
      .major_far      ({stage_major_far[1], stage_major_far[0]}),
      .major_mid      ({stage_major_mid[1], stage_major_mid[0]}),
      .minor_mid      ({stage_minor_mid[1], stage_minor_mid[0]}),
      .major_first    ({stage_major_first[1], stage_major_first[0]}),
      .minor_first    ({stage_minor_first[1], stage_minor_first[0]}),
      .minor_last     ({stage_minor_last[1], stage_minor_last[0]}),
      .major_last     ({stage_major_last[1], stage_major_last[0]}),
      .major_desc     ({stage_major_desc[1], stage_major_desc[0]}),
      .minor_desc     ({stage_minor_desc[1], stage_minor_desc[0]}),
      .swap           ({stage_swap[1], stage_swap[0]}),
      .parity         ({stage_parity[1], stage_parity[0]}),
      .next_major     (slot_major[s+1]),
      .next_minor     (slot_minor[s+1]),
      .major_position (slot_major[s]),
      .minor_position (slot_minor[s]),
      .index_first    (slot_index[3*s]),
      .index_second   (slot_index[3*s+1]),
      .index_third    (slot_index[3*s+2])
    );
  end

  // Pack triangles as triples, or line segments as pairs from slot 0
  logic [383:0] packed_data;

  for (genvar n = 0; n < 3 * SLOTS; n++) begin : g_pack
    if (n < 2 * SLOTS) begin : g_shared
      assign packed_data[8*n +: 8] = stage_segments ? slot_index[3*(n/2) + (n%2)] :
                                                      slot_index[n];
    end else begin : g_triangle
      assign packed_data[8*n +: 8] = slot_index[n];
    end
  end

  // Take the lowest of the closed part, the final part and the points after the group
  logic [15:0] final_base;
  logic [15:0] group_oldest;

  assign final_base = stage_merge ? stage_oldest[1] : stage_oldest[0];

  // Bound the group's newest position by its commands' newest
  logic [15:0] group_newest;

  assign group_newest = (stage_merge && (stage_newest[1] > stage_newest[0])) ? stage_newest[1] :
                        stage_newest[0];

  always_comb begin
    logic [15:0] closed_value;
    logic [15:0] final_value;
    logic [15:0] major_value;
    logic [15:0] minor_value;
    closed_value = !stage_closed_valid ? VALUE_NONE :
                   key_value(stage_closed_key, stage_oldest[0][15:8]);
    final_value = !stage_final_valid ? VALUE_NONE :
                  key_value(stage_final_key, final_base[15:8]);
    major_value = !(stage_final_valid && stage_final_open) ? VALUE_NONE :
                  key_value(order_key(stage_end_major, final_base[7:0]), final_base[15:8]);
    minor_value = !(stage_final_valid && stage_final_open && !stage_segments) ? VALUE_NONE :
                  key_value(order_key(stage_end_minor, final_base[7:0]), final_base[15:8]);
    group_oldest = lower_value(lower_value(closed_value, final_value),
                               lower_value(major_value, minor_value));
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ix_valid <= 1'b0;
    end else if (out_take) begin
      ix_valid <= stage_valid;
    end
  end

  // Gate the index slices, each a register of its own that drives its part of the port
  for (genvar g = 0; g < 6; g++) begin : g_output
    logic        output_clock;
    logic [63:0] slice;

    clock_gate u_output_gate (
      .clk     (clk),
      .en      (out_take),
      .scan_en (scan_en),
      .gclk    (output_clock)
    );

    always_ff @(posedge output_clock) begin
      slice <= packed_data[64*g +: 64];
    end

    assign ix_data[64*g +: 64] = slice;
  end

  // Gate the group's side fields
  logic side_clock;

  clock_gate u_side_gate (
    .clk     (clk),
    .en      (out_take),
    .scan_en (scan_en),
    .gclk    (side_clock)
  );

  always_ff @(posedge side_clock) begin
    ix_count <= stage_count;
    ix_oldest <= group_oldest;
    ix_newest <= group_newest;
    ix_tag <= stage_tag;
    ix_first <= stage_first;
    ix_last <= stage_last;
    ix_lines <= stage_lines;
  end

  // Collect the floor sources of the oldest patch, in stream order
  logic        block_stage;
  logic        block_queue [DEPTH+1];
  logic        take_output;
  logic        take_stage;
  logic        take_queue [DEPTH];
  logic        take_input;
  logic        take_sequencer;
  logic        any_source;
  logic [7:0]  source_tag;
  logic [15:0] floor_near;
  logic [15:0] floor_far;

  assign take_output = ix_valid;
  assign block_stage = ix_valid && ix_last;
  assign take_stage = stage_valid && !block_stage;
  assign block_queue[0] = block_stage || (stage_valid && stage_last);

  for (genvar k = 0; k < DEPTH; k++) begin : g_floor_queue
    assign take_queue[k] = filled[k] && !block_queue[k];
    assign block_queue[k+1] = block_queue[k] || (filled[k] && command[k].last);
  end

  assign take_input = sc_valid && !block_queue[DEPTH];
  assign any_source = ix_valid || stage_valid || filled[0] || sc_valid;
  assign source_tag = ix_valid ? ix_tag : stage_valid ? stage_tag : filled[0] ? head.tag :
                      sc_valid ? sc_tag : seq_floor_tag;
  assign take_sequencer = seq_floor_valid && !(block_queue[DEPTH] || (sc_valid && sc_last)) &&
                          (!any_source || (seq_floor_tag == source_tag));

  always_comb begin
    floor_near = lower_value(lower_value(take_output ? ix_oldest : VALUE_NONE,
                                         take_stage ? stage_oldest[0] : VALUE_NONE),
                             lower_value((take_stage && stage_merge) ? stage_oldest[1] : VALUE_NONE,
                                         take_queue[0] ? command[0].oldest : VALUE_NONE));
    floor_far = lower_value(lower_value(take_queue[1] ? command[1].oldest : VALUE_NONE,
                                        take_queue[2] ? command[2].oldest : VALUE_NONE),
                            lower_value(take_input ? sc_oldest : VALUE_NONE,
                                        take_sequencer ? seq_floor : VALUE_NONE));
  end

  // Register the floor in two steps. A bound taken two cycles earlier still holds, since every
  // primitive to come was then held here or covered by the sequencer's floor.
  logic        floor_valid;
  logic [7:0]  floor_tag;
  logic [15:0] floor_low;
  logic [15:0] floor_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      floor_valid <= 1'b0;
      wk_floor_valid <= 1'b0;
    end else begin
      floor_valid <= any_source || seq_floor_valid;
      wk_floor_valid <= floor_valid;
    end
  end

  always_ff @(posedge clk) begin
    floor_tag <= source_tag;
    floor_low <= floor_near;
    floor_high <= floor_far;
    wk_floor_tag <= floor_tag;
    wk_floor <= lower_value(floor_low, floor_high);
  end

  // Idle when no command or group is held
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !filled_next[0] && !(stage_take ? filled[0] : stage_valid) &&
              !(out_take ? stage_valid : ix_valid);
    end
  end

endmodule
