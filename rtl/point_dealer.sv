// Point dealer
module point_dealer #(
  parameter int LANES = 8,
  parameter int ROWS = 5,
  localparam int OB = $clog2(LANES),
  localparam int RB = $clog2(ROWS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,

  // Rows from the planner
  input  logic                   row_valid,
  output logic                   row_space,
  input  logic [6:0]             row_points,
  input  logic [6:0]             row_short_a,
  input  logic [6:0]             row_short_b,
  input  logic [4:0]             row_table,
  input  logic                   row_first,
  input  logic                   row_last,
  input  logic [23:0]            row_t0,
  input  logic [23:0]            row_full,
  input  logic [23:0]            row_delta_a,
  input  logic [23:0]            row_delta_b,
  input  logic [55:0]            row_map,
  input  logic                   row_wait,
  input  logic                   resend_hold,
  input  logic                   resend_clear,

  // Lanes
  output logic [LANES-1:0]       deal_valid,
  output logic [LANES-1:0]       deal_load,
  output logic [LANES-1:0][1:0]  deal_slot,
  output logic [LANES-1:0][OB-1:0] deal_offset,
  output logic [LANES-1:0][1:0]  deal_short,
  output logic [2:0][23:0]       slot_t0,
  output logic [2:0]             slot_table,
  output logic [1:0][23:0]       table_full,
  output logic [1:0][23:0]       table_delta_a,
  output logic [1:0][23:0]       table_delta_b,
  output logic [3:0][23:0]       walk_step,
  output logic [2:0][55:0]       walk_map,

  // First and last lane point of a patch, in the cycle the walk registers take them
  output logic                   gen_first,
  output logic                   gen_last,
  output logic                   idle
);

  typedef struct packed {
    logic [6:0] points;
    logic [6:0] short_a;
    logic [6:0] short_b;
    logic [4:0] table_id;
    logic       first;
    logic       last;
    logic       wait_resend;
  } view_t;

  typedef struct packed {
    logic [23:0] t0;
    logic [23:0] full;
    logic [23:0] delta_a;
    logic [23:0] delta_b;
    logic [55:0] map;
  } data_t;

  view_t [ROWS-1:0] view;
  data_t [ROWS-1:0] data;
  logic [RB:0]      count;
  logic [RB-1:0]    read_ptr;
  logic [RB-1:0]    write_ptr;

  logic [6:0]       consumed;
  logic [OB-1:0]    lane0;

  logic [2:0]       present;
  logic             wide;
  logic [4:0]       end0;
  logic [4:0]       end1;
  logic [4:0]       end2;
  logic [4:0]       take1;
  logic [4:0]       take2;
  logic             use1;
  logic             use2;
  logic [4:0]       total;
  logic [4:0]       taken;
  logic             pop0;
  logic             pop1;
  logic             pop2;
  logic [1:0]       pops;
  logic [6:0]       head_left;
  logic [6:0]       next_consumed;

  view_t [ROWS-1:0] view_next;
  view_t [ROWS-1:0] view_kept;
  data_t [2:0]      slot_data;
  logic [RB:0]      count_next;

  logic [LANES-1:0]          lane_valid;
  logic [LANES-1:0]          lane_load;
  logic [LANES-1:0][1:0]     lane_slot;
  logic [LANES-1:0][OB-1:0]  lane_offset;
  logic [LANES-1:0][1:0]     lane_short;
  logic                      window_first;
  logic                      window_last;

  logic [2:0][55:0] deal_map;
  logic [2:0][55:0] load_map;
  logic             deal_any;
  logic             deal_gen_first;
  logic             deal_gen_last;
  logic             load_any;
  logic             load_gen_first;
  logic             load_gen_last;

  function automatic logic [RB-1:0] slot_index(input logic [RB-1:0] base, input int k);
    slot_index = RB'((int'(base) + k) % ROWS);
  endfunction

  function automatic logic [4:0] clip(input logic [6:0] points);
    clip = (points > 7'(LANES)) ? 5'(LANES) : points[4:0];
  endfunction

  // Window of the next LANES lane points over up to three rows. A third row must share
  // one of the two step tables of the first two.
  always_comb begin
    // A row that follows resends still held in the planner waits, unless it has started
    present[0] = (count > 0) & ~(view[0].wait_resend & resend_hold & (consumed == 7'd0));
    present[1] = (count > 1) & ~(view[1].wait_resend & resend_hold);
    present[2] = (count > 2) & ~(view[2].wait_resend & resend_hold);
    wide = present[0] & (view[0].points >= 7'(LANES));
    end0 = present[0] ? clip(view[0].points) : 5'd0;
    take1 = clip(view[1].points);
    take2 = clip(view[2].points);
    use1 = present[0] & present[1] & ~wide;
    end1 = end0 + (use1 ? take1 : 5'd0);
    use2 = use1 & present[2] & (end1 < 5'(LANES))
           & ((view[2].table_id == view[0].table_id) | (view[2].table_id == view[1].table_id));
    end2 = end1 + (use2 ? take2 : 5'd0);
    total = end2;
    taken = (total > 5'(LANES)) ? 5'(LANES) : total;
    pop0 = present[0] & (view[0].points <= {2'd0, taken});
    pop1 = use1 & (end1 <= taken);
    pop2 = use2 & (end2 <= taken);
    pops = {1'b0, pop0} + {1'b0, pop1} + {1'b0, pop2};
    window_first = (view[0].first & present[0] & (consumed == 7'd0))
                   | (view[1].first & use1) | (view[2].first & use2);
    window_last = (view[0].last & pop0) | (view[1].last & pop1) | (view[2].last & pop2);
  end

  // Head row after this window: what is left of it and how many of its points are gone
  always_comb begin
    if (~pop0) begin
      head_left = view[0].points - {2'd0, taken};
      next_consumed = consumed + {2'd0, taken};
    end else if (~pop1) begin
      next_consumed = use1 ? {2'd0, taken - end0} : 7'd0;
      head_left = view[1].points - next_consumed;
    end else if (~pop2) begin
      next_consumed = use2 ? {2'd0, taken - end1} : 7'd0;
      head_left = view[2].points - next_consumed;
    end else begin
      next_consumed = 7'd0;
      head_left = 7'd0;
    end
  end

  // Lane assignment
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [OB:0] off;
      logic [6:0] point;
      logic [6:0] prior;
      logic [4:0] off5;
      logic [6:0] rel;
      logic [6:0] short_a;
      logic [6:0] short_b;
      logic in0;
      logic in1;
      off = (j >= int'(lane0)) ? (OB + 1)'(j - int'(lane0)) : (OB + 1)'(j + LANES - int'(lane0));
      off5 = 5'(off);
      in0 = off5 < end0;
      in1 = off5 < end1;
      point = consumed + 7'(off);
      prior = point - 7'(LANES);
      lane_valid[j] = off5 < taken;
      lane_slot[j] = in0 ? 2'd0 : (in1 ? 2'd1 : 2'd2);
      rel = in0 ? point : (in1 ? 7'(off5) - 7'(end0) : 7'(off5) - 7'(end1));
      lane_load[j] = ~in0 | (point < 7'(LANES));
      short_a = in0 ? view[0].short_a : (in1 ? view[1].short_a : view[2].short_a);
      short_b = in0 ? view[0].short_b : (in1 ? view[1].short_b : view[2].short_b);
      lane_offset[j] = rel[OB-1:0];
      if (lane_load[j]) begin
        lane_short[j] = {short_b < rel, short_a < rel};
      end else begin
        lane_short[j] = {(short_b >= prior) & (short_b < point), (short_a >= prior) & (short_a < point)};
      end
    end
  end

  // Data of the window's rows
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_data[k] = data[0];
      for (int i = 1; i < ROWS; i++) begin
        if (slot_index(read_ptr, k) == RB'(i)) begin
          slot_data[k] = data[i];
        end
      end
    end
  end

  // Row buffer: control fields shift, data stays put. Once the planner's resends are all queued,
  // no row waits for them any more.
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      view_kept[i] = view[i];
      if (resend_clear) begin
        view_kept[i].wait_resend = 1'b0;
      end
    end
  end

  always_comb begin
    count_next = count - {{(RB - 1){1'b0}}, pops} + {{RB{1'b0}}, row_valid};
    for (int i = 0; i < ROWS; i++) begin
      view_next[i] = view_kept[i];
      if (i + int'(pops) < int'(count)) begin
        for (int m = 1; m < 4; m++) begin
          if ((int'(pops) == m) & (i + m < ROWS)) begin
            view_next[i] = view_kept[(i + m) % ROWS];
          end
        end
      end else if (row_valid & (i == int'(count) - int'(pops))) begin
        view_next[i].points = row_points;
        view_next[i].short_a = row_short_a;
        view_next[i].short_b = row_short_b;
        view_next[i].table_id = row_table;
        view_next[i].first = row_first;
        view_next[i].last = row_last;
        view_next[i].wait_resend = row_wait;
      end
    end
    if (~pop0 | ~pop1 | ~pop2) begin
      if (int'(pops) < int'(count)) begin
        view_next[0].points = head_left;
      end
    end
  end

  assign row_space = (count < (RB + 1)'(ROWS));

  // Row pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
      consumed <= 7'd0;
      lane0 <= '0;
    end else begin
      if (row_valid) begin
        write_ptr <= slot_index(write_ptr, 1);
      end
      if (advance) begin
        count <= count_next;
        read_ptr <= slot_index(read_ptr, int'(pops));
        consumed <= next_consumed;
        lane0 <= OB'((int'(lane0) + int'(taken)) % LANES);
      end else if (row_valid) begin
        count <= count + 1'b1;
      end
    end
  end

  // Row view
  always_ff @(posedge clk) begin
    if (advance) begin
      view <= view_next;
    end else begin
      view <= view_kept;
      if (row_valid) begin
        view[count[RB-1:0]].points <= row_points;
        view[count[RB-1:0]].short_a <= row_short_a;
        view[count[RB-1:0]].short_b <= row_short_b;
        view[count[RB-1:0]].table_id <= row_table;
        view[count[RB-1:0]].first <= row_first;
        view[count[RB-1:0]].last <= row_last;
        view[count[RB-1:0]].wait_resend <= row_wait;
      end
    end
  end

  // Row data, gated by entry in three field groups
  logic [ROWS-1:0] row_load;
  logic [ROWS-1:0] base_clk;
  logic [ROWS-1:0] delta_clk;
  logic [ROWS-1:0] map_clk;

  for (genvar i = 0; i < ROWS; i++) begin : g_data
    assign row_load[i] = row_valid & (write_ptr == RB'(i));

    clock_gate u_base_gate (
      .clk     (clk),
      .en      (row_load[i]),
      .scan_en (scan_en),
      .gclk    (base_clk[i])
    );

    clock_gate u_delta_gate (
      .clk     (clk),
      .en      (row_load[i]),
      .scan_en (scan_en),
      .gclk    (delta_clk[i])
    );

    clock_gate u_map_gate (
      .clk     (clk),
      .en      (row_load[i]),
      .scan_en (scan_en),
      .gclk    (map_clk[i])
    );

    always_ff @(posedge base_clk[i]) begin
      data[i].t0 <= row_t0;
      data[i].full <= row_full;
    end

    always_ff @(posedge delta_clk[i]) begin
      data[i].delta_a <= row_delta_a;
      data[i].delta_b <= row_delta_b;
    end

    always_ff @(posedge map_clk[i]) begin
      data[i].map <= row_map;
    end
  end

  // Deal stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      deal_valid <= '0;
      deal_any <= 1'b0;
      deal_gen_first <= 1'b0;
      deal_gen_last <= 1'b0;
    end else if (advance) begin
      deal_valid <= lane_valid;
      deal_any <= (taken != 5'd0);
      deal_gen_first <= window_first;
      deal_gen_last <= window_last;
    end
  end

  // Deal and walk stage payload gates, all opened by advance
  logic       lane_clk;
  logic       short_clk;
  logic       slot_t0_clk;
  logic [2:0] table_clk;
  logic [2:0] deal_map_clk;
  logic [1:0] step_clk;
  logic [2:0] load_map_clk;
  logic [2:0] walk_map_clk;

  clock_gate u_lane_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  clock_gate u_short_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (short_clk)
  );

  clock_gate u_slot_t0_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (slot_t0_clk)
  );

  for (genvar k = 0; k < 3; k++) begin : g_table_gate
    clock_gate u_table_gate (
      .clk     (clk),
      .en      (advance),
      .scan_en (scan_en),
      .gclk    (table_clk[k])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : g_map_gate
    clock_gate u_deal_map_gate (
      .clk     (clk),
      .en      (advance),
      .scan_en (scan_en),
      .gclk    (deal_map_clk[k])
    );

    clock_gate u_load_map_gate (
      .clk     (clk),
      .en      (advance),
      .scan_en (scan_en),
      .gclk    (load_map_clk[k])
    );

    clock_gate u_walk_map_gate (
      .clk     (clk),
      .en      (advance),
      .scan_en (scan_en),
      .gclk    (walk_map_clk[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_step_gate
    clock_gate u_step_gate (
      .clk     (clk),
      .en      (advance),
      .scan_en (scan_en),
      .gclk    (step_clk[k])
    );
  end

  // Deal stage lane points
  always_ff @(posedge lane_clk) begin
    deal_load <= lane_load;
    deal_slot <= lane_slot;
    deal_offset <= lane_offset;
  end

  always_ff @(posedge short_clk) begin
    deal_short <= lane_short;
    slot_table[0] <= 1'b0;
    slot_table[1] <= (view[1].table_id != view[0].table_id);
    slot_table[2] <= (view[2].table_id != view[0].table_id);
    slot_t0[2] <= slot_data[2].t0;
  end

  // Deal stage rows
  always_ff @(posedge slot_t0_clk) begin
    slot_t0[0] <= slot_data[0].t0;
    slot_t0[1] <= slot_data[1].t0;
  end

  always_ff @(posedge table_clk[0]) begin
    table_full[0] <= slot_data[0].full;
    table_full[1] <= slot_data[1].full;
  end

  always_ff @(posedge table_clk[1]) begin
    table_delta_a[0] <= slot_data[0].delta_a;
    table_delta_a[1] <= slot_data[1].delta_a;
  end

  always_ff @(posedge table_clk[2]) begin
    table_delta_b[0] <= slot_data[0].delta_b;
    table_delta_b[1] <= slot_data[1].delta_b;
  end

  for (genvar k = 0; k < 3; k++) begin : g_deal_map
    always_ff @(posedge deal_map_clk[k]) begin
      deal_map[k] <= slot_data[k].map;
    end
  end

  // Walk steps of the head row one stage later, mappings two stages later
  always_ff @(posedge step_clk[0]) begin
    walk_step[0] <= 24'(LANES) * table_full[0];
    walk_step[1] <= 24'(LANES) * table_full[0] - table_delta_a[0];
  end

  always_ff @(posedge step_clk[1]) begin
    walk_step[2] <= 24'(LANES) * table_full[0] - table_delta_b[0];
    walk_step[3] <= 24'(LANES) * table_full[0] - table_delta_a[0] - table_delta_b[0];
  end

  for (genvar k = 0; k < 3; k++) begin : g_walk_map
    always_ff @(posedge load_map_clk[k]) begin
      load_map[k] <= deal_map[k];
    end

    always_ff @(posedge walk_map_clk[k]) begin
      walk_map[k] <= load_map[k];
    end
  end

  // Load stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      load_any <= 1'b0;
      load_gen_first <= 1'b0;
      load_gen_last <= 1'b0;
    end else if (advance) begin
      load_any <= deal_any;
      load_gen_first <= deal_gen_first;
      load_gen_last <= deal_gen_last;
    end
  end

  // Generation markers as the walk registers take the window
  always_ff @(posedge clk) begin
    if (rst) begin
      gen_first <= 1'b0;
      gen_last <= 1'b0;
    end else begin
      gen_first <= advance & load_gen_first;
      gen_last <= advance & load_gen_last;
    end
  end

  assign idle = (count == '0) & ~deal_any & ~load_any;

endmodule
