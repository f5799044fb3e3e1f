// Batcher window tracker
module batch_window (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Vertex side
  input  logic              v_start,
  input  logic [1:0]        v_seq,
  input  logic [7:0]        vx_tag,
  input  logic [31:0]       vx_handle,
  input  logic              v_empty_end,
  input  logic              v_waiting,
  input  logic              v_next_slot,
  input  logic [15:0]       v_next_last,
  input  logic              v_next_empty,
  input  logic              v_take,
  input  logic [12:0]       v_take_index,
  input  logic [3:0]        v_take_count,
  output logic              v_alloc_ok,
  output logic              beat_go,

  // Index side
  input  logic              i_start,
  input  logic [1:0]        i_seq,
  input  logic              ix_lines,
  input  logic              i_last_accept,
  input  logic              i_empty_end,
  input  logic              ring_has,
  input  logic              ring_slot,
  input  logic [15:0]       ring_min,
  input  logic              ring_waits,
  input  logic              partial,
  output logic              i_alloc_ok,
  output logic              flush,

  // Walk core floor and the group on offer
  input  logic              wk_floor_valid,
  input  logic [7:0]        wk_floor_tag,
  input  logic [15:0]       wk_floor,
  input  logic              ix_valid,
  input  logic [7:0]        ix_tag,
  input  logic [15:0]       ix_oldest,
  input  logic [5:0]        ix_count,

  // Index buffer
  input  logic [1:0]        front_has,
  input  logic [1:0][15:0]  front_min,
  output logic [1:0][15:0]  sent,

  // Port
  input  logic              port_busy,
  input  logic              v_depart,
  input  logic              v_depart_slot,
  input  logic              i_depart,
  input  logic              i_depart_slot,

  // Patch slots
  output logic [1:0][7:0]   tag,
  output logic [1:0][31:0]  handle,
  output logic [1:0]        lines,
  output logic [1:0]        busy,
  output logic              patch_done_valid,
  output logic [7:0]        patch_done_tag
);

  logic [1:0]       sequence_high;
  logic [1:0]       last_seen;
  logic [1:0]       vertices_done;
  logic [1:0]       indices_done;
  logic [1:0]       done_sequence;

  // Floor pipeline
  logic [1:0][15:0] stored_min;
  logic [1:0][15:0] walk_min;
  logic [1:0]       block_early;
  logic [1:0][15:0] floor;
  logic [1:0]       block;
  logic [1:0]       hold;
  logic             window_ok;
  logic [1:0]       flush_count;

  logic             v_slot;
  logic             i_slot;
  logic             v_mine;
  logic             i_mine;
  logic             v_alloc;
  logic             i_alloc;
  logic [1:0]       walk_match;
  logic [1:0]       offer_match;
  logic [1:0]       hold_next;
  logic [1:0]       block_next;
  logic [1:0][15:0] stored_next;
  logic [1:0][15:0] walk_next;
  logic             window_next;
  logic             held;
  logic             retire;
  logic             retire_slot;

  function automatic logic [15:0] min16(input logic [15:0] a, input logic [15:0] b);
    return (a < b) ? a : b;
  endfunction

  // Slot of the next patch on each side
  assign v_slot = v_seq[0];
  assign i_slot = i_seq[0];
  assign v_mine = busy[v_slot] && sequence_high[v_slot] == v_seq[1];
  assign i_mine = busy[i_slot] && sequence_high[i_slot] == i_seq[1];
  assign v_alloc_ok = v_mine || !busy[v_slot];
  assign i_alloc_ok = i_mine || !busy[i_slot];
  assign v_alloc = v_start && !busy[v_slot];
  assign i_alloc = i_start && !busy[i_slot];

  // Floor terms per slot; 16'hffff stands for no bound. A retiring slot holds at once, so the
  // next patch in it cannot use the flags of the one before. While the walk core may still hold
  // primitives of a patch without reporting its floor, the floor is blocked, which holds only the
  // positions from 256 on, since no floor can forbid the first 256.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      walk_match[s] = wk_floor_valid && wk_floor_tag == tag[s];
      offer_match[s] = ix_valid && ix_tag == tag[s] && ix_count != 6'd0;
      hold_next[s] = !busy[s] || (retire && retire_slot == 1'(s));
      block_next[s] = hold_next[s] || (!last_seen[s] && !walk_match[s]);
      stored_next[s] = min16(front_has[s] ? front_min[s] : 16'hffff,
                             (ring_has && ring_slot == 1'(s)) ? ring_min : 16'hffff);
      walk_next[s] = last_seen[s] ? 16'hffff
                     : min16(walk_match[s] ? wk_floor : 16'hffff,
                             offer_match[s] ? ix_oldest : 16'hffff);
    end
  end

  // Window check of the beat that waits next cycle
  assign window_next = v_next_empty || v_next_last <= 16'd255
                       || (!block[v_next_slot]
                           && {1'b0, v_next_last} <= {1'b0, floor[v_next_slot]} + 17'd255);
  // Beats of the first 256 positions need no window, so a new patch's first beats leave
  // before its slot's registered flags have caught up
  assign beat_go = !port_busy && ((window_ok && !hold[v_slot]) || (v_take_index[12:5] == 8'd0));

  // Close the partial row when the window holds its own patch's vertices
  assign held = v_waiting && busy[v_slot] && !hold[v_slot] && !window_ok
                && partial && !ring_waits && ring_slot == v_slot && !front_has[v_slot];

  // Retire the oldest patch once both of its streams have left
  assign retire_slot = done_sequence[0];
  assign retire = busy[retire_slot] && sequence_high[retire_slot] == done_sequence[1]
                  && vertices_done[retire_slot] && indices_done[retire_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
      sequence_high <= 2'b00;
      last_seen <= 2'b00;
      vertices_done <= 2'b00;
      indices_done <= 2'b00;
      done_sequence <= 2'd0;
      tag <= '0;
      lines <= 2'b00;
      sent <= '0;
      block_early <= 2'b11;
      block <= 2'b11;
      hold <= 2'b11;
      window_ok <= 1'b0;
      flush_count <= 2'd0;
      flush <= 1'b0;
      patch_done_valid <= 1'b0;
      patch_done_tag <= 8'd0;
    end else begin
      block_early <= block_next;
      block <= block_early;
      hold <= hold_next;
      window_ok <= window_next;

      flush_count <= !held ? 2'd0 : (flush_count == 2'd3) ? 2'd3 : flush_count + 2'd1;
      flush <= held && flush_count == 2'd3;

      patch_done_valid <= retire;
      patch_done_tag <= tag[retire_slot];
      if (retire) begin
        busy[retire_slot] <= 1'b0;
        done_sequence <= done_sequence + 2'd1;
      end

      // Allocate on the first group seen by either side
      if (v_alloc) begin
        busy[v_slot] <= 1'b1;
        sequence_high[v_slot] <= v_seq[1];
        tag[v_slot] <= vx_tag;
        last_seen[v_slot] <= 1'b0;
        vertices_done[v_slot] <= 1'b0;
        indices_done[v_slot] <= 1'b0;
        sent[v_slot] <= 16'd0;
      end
      if (i_alloc && !(v_alloc && v_slot == i_slot)) begin
        busy[i_slot] <= 1'b1;
        sequence_high[i_slot] <= i_seq[1];
        tag[i_slot] <= ix_tag;
        last_seen[i_slot] <= 1'b0;
        vertices_done[i_slot] <= 1'b0;
        indices_done[i_slot] <= 1'b0;
        sent[i_slot] <= 16'd0;
      end
      if (i_start && i_alloc_ok) begin
        lines[i_slot] <= ix_lines;
      end

      // Stream events
      if (v_take) begin
        sent[v_slot] <= {v_take_index, 3'b000} + {12'd0, v_take_count};
      end
      if (v_empty_end) begin
        vertices_done[v_slot] <= 1'b1;
      end
      if (v_depart) begin
        vertices_done[v_depart_slot] <= 1'b1;
      end
      if (i_last_accept) begin
        last_seen[i_slot] <= 1'b1;
      end
      if (i_empty_end) begin
        indices_done[i_slot] <= 1'b1;
      end
      if (i_depart) begin
        indices_done[i_depart_slot] <= 1'b1;
      end
    end
  end

  // Run the floor stages without reset. The block flags reset high through the same two
  // stages, and no floor is read while its block flag is set.
  always_ff @(posedge clk) begin
    stored_min <= stored_next;
    walk_min <= walk_next;
    for (int s = 0; s < 2; s++) begin
      floor[s] <= min16(stored_min[s], walk_min[s]);
    end
  end

  // Gate each slot's handle
  for (genvar g = 0; g < 2; g++) begin : g_handle
    logic handle_clk;

    clock_gate u_handle_gate (
      .clk     (clk),
      .en      (v_start && v_alloc_ok && v_slot == 1'(g)),
      .scan_en (scan_en),
      .gclk    (handle_clk)
    );

    always_ff @(posedge handle_clk) begin
      handle[g] <= vx_handle;
    end
  end

endmodule
