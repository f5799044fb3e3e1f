// Vertex merge
module vertex_merge #(
  parameter int LANES = 8,
  parameter int RESENDS = 6,
  parameter int PATCHES = 4,
  localparam int LB = $clog2(LANES),
  localparam int RB = $clog2(RESENDS),
  localparam int PB = $clog2(PATCHES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Lane output queues
  input  logic [LANES-1:0][31:0] lane_head,
  input  logic [LANES-1:0]       lane_empty,
  output logic [LANES-1:0]       lane_pop,

  // Resent corners in position order
  input  logic [1:0]             resend_push,
  input  logic [1:0][43:0]       resend_data,
  output logic                   resend_space,

  // Patches in walk order
  input  logic                   patch_open,
  input  logic [40:0]            patch_info,
  input  logic                   patch_grow,
  input  logic                   patch_close,
  input  logic [15:0]            patch_length,
  output logic                   patch_space,

  // Vertex channel
  output logic                   vx_valid,
  input  logic                   vx_ready,
  output logic [3:0]             vx_count,
  output logic [255:0]           vx_data,
  output logic [7:0]             vx_tag,
  output logic [31:0]            vx_handle,
  output logic                   vx_first,
  output logic                   vx_last,
  output logic                   vx_lines,

  output logic                   idle
);

  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] handle;
    logic        lines;
    logic [15:0] length;
    logic        closed;
  } patch_t;

  logic [RESENDS-1:0][43:0] res_entry;
  logic [RB:0]     res_count;

  patch_t [PATCHES-1:0] patch;
  logic [PB:0]     patch_count;

  logic [15:0]     position;
  logic            opening;
  logic [LB-1:0]   lane_ptr;
  logic [1:0]      number;

  patch_t          cur;
  logic            cur_valid;
  logic [2:0]      res_live;
  logic [2:0][43:0] res_head;
  logic [LANES-1:0][31:0] rotated;
  logic [LANES-1:0] rotated_ready;
  logic [7:0]      slot_live;
  logic [7:0]      slot_resend;
  logic [7:0][1:0] slot_before;
  logic [7:0]      slot_in;
  logic [3:0]      out_count;
  logic [3:0]      out_lanes;
  logic [2:0]      out_resends;
  logic            out_empty;
  logic            out_last;
  logic            out_any;
  logic            load;
  logic [255:0]    out_data;

  // Heads of the queues
  assign cur = patch[0];
  assign cur_valid = (patch_count != '0);
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      res_head[k] = res_entry[k];
      res_live[k] = (int'(res_count) > k) & (res_head[k][43:42] == number);
    end
    for (int i = 0; i < LANES; i++) begin
      rotated[i] = lane_head[0];
      rotated_ready[i] = ~lane_empty[0];
      for (int l = 1; l < LANES; l++) begin
        if ((int'(lane_ptr) + i) % LANES == l) begin
          rotated[i] = lane_head[l];
          rotated_ready[i] = ~lane_empty[l];
        end
      end
    end
  end

  // Next group: the vertices at the following positions, each a resend when one of the three
  // queued next is for that position and otherwise the next lane point. Matches are found in
  // parallel and counted by prefix. While the planner has not closed the patch its highest
  // position so far waits, since it may turn out to be the last. After a third resend the
  // group ends, as a fourth would not be seen.
  always_comb begin
    logic [7:0] hit;
    logic [7:0] ok;
    logic [7:0] lane_ok;
    logic [15:0] remaining;
    logic [3:0] room;
    // Positions left in the patch, less the one that waits while it is open
    remaining = cur.length - position - {15'd0, ~cur.closed};
    room = (remaining > 16'd8) ? 4'd8 : remaining[3:0];
    for (int s = 0; s < 8; s++) begin
      logic [9:0] p;
      p = position[9:0] + 10'(s);
      hit[s] = 1'b0;
      for (int m = 0; m < 3; m++) begin
        hit[s] = hit[s] | (res_live[m] & (res_head[m][41:32] == p));
      end
      slot_in[s] = cur_valid & (4'(s) < room);
    end
    for (int s = 0; s < 8; s++) begin
      logic [1:0] k;
      logic [3:0] j;
      k = 2'd0;
      for (int t = 0; t < s; t++) begin
        k = k + {1'b0, hit[t]};
      end
      j = 4'(s) - {2'd0, k};
      slot_before[s] = k;
      slot_resend[s] = hit[s];
      lane_ok[s] = (j < 4'(LANES)) & rotated_ready[j[LB-1:0]] & (k != 2'd3);
      ok[s] = slot_in[s] & (hit[s] | lane_ok[s]);
    end
    out_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      logic all;
      all = 1'b1;
      for (int t = 0; t <= s; t++) begin
        all = all & ok[t];
      end
      slot_live[s] = all;
      out_count = out_count + {3'd0, all};
    end
    out_resends = 3'd0;
    out_lanes = 4'd0;
    for (int s = 0; s < 8; s++) begin
      if (slot_live[s]) begin
        if (slot_resend[s]) begin
          out_resends = out_resends + 3'd1;
        end else begin
          out_lanes = out_lanes + 4'd1;
        end
      end
    end
    out_empty = cur_valid & cur.closed & (remaining == 16'd0);
    out_last = cur_valid & cur.closed & (remaining == {12'd0, out_count});
    out_any = (out_count != 4'd0) | out_empty;
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] lane;
      lane = 3'(s) - {1'b0, slot_before[s]};
      if (4'(s) >= out_count) begin
        out_data[32*s +: 32] = 32'd0;
      end else if (slot_resend[s]) begin
        case (slot_before[s])
          2'd1: out_data[32*s +: 32] = res_head[1][31:0];
          2'd2: out_data[32*s +: 32] = res_head[2][31:0];
          default: out_data[32*s +: 32] = res_head[0][31:0];
        endcase
      end else begin
        out_data[32*s +: 32] = rotated[lane[LB-1:0]];
      end
    end
  end

  assign load = (~vx_valid | vx_ready) & out_any;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_pop[l] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if ((int'(lane_ptr) + i) % LANES == l) begin
          lane_pop[l] = load & (4'(i) < out_lanes);
        end
      end
    end
  end

  // Output valid and the current patch's number, which its resends carry. The queue holds
  // at most four patches, so two bits tell them apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      vx_valid <= 1'b0;
      number <= 2'd1;
    end else begin
      if (vx_ready) begin
        vx_valid <= 1'b0;
      end
      if (load) begin
        vx_valid <= 1'b1;
        if (out_last) begin
          number <= number + 2'd1;
        end
      end
    end
  end

  // Gate the group's side fields and progress
  logic side_enable;
  logic side_clock;

  assign side_enable = load | rst;

  clock_gate u_side_gate (
    .clk     (clk),
    .en      (side_enable),
    .scan_en (scan_en),
    .gclk    (side_clock)
  );

  // Keep the reset on the tag and handle, which reach the port on beats without vertices
  always_ff @(posedge side_clock) begin
    if (rst) begin
      vx_tag <= 8'd0;
      vx_handle <= 32'd0;
      position <= 16'd0;
      opening <= 1'b1;
      lane_ptr <= '0;
    end else begin
      vx_tag <= cur.tag;
      vx_handle <= cur.handle;
      lane_ptr <= LB'((int'(lane_ptr) + int'(out_lanes)) % LANES);
      if (out_last) begin
        position <= 16'd0;
        opening <= 1'b1;
      end else begin
        position <= position + {12'd0, out_count};
        opening <= 1'b0;
      end
    end
  end

  // Gate the vertex slices
  for (genvar g = 0; g < 4; g++) begin : g_data
    logic data_clock;

    clock_gate u_data_gate (
      .clk     (clk),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      vx_data[64*g +: 64] <= out_data[64*g +: 64];
    end
  end

  // Take the group's count and flags
  always_ff @(posedge clk) begin
    if (load) begin
      vx_count <= out_count;
      vx_lines <= cur.lines;
      vx_first <= opening;
      vx_last <= out_last;
    end
  end

  // Resend queue: up to two in and three out a cycle. It shifts, so that the three oldest entries
  // are registers, with no read multiplexer in front of the group logic.
  assign resend_space = (int'(res_count) + 2 <= RESENDS);

  always_ff @(posedge clk) begin
    int popped;
    int kept;
    popped = load ? int'(out_resends) : 0;
    kept = int'(res_count) - popped;
    if (rst) begin
      res_count <= '0;
    end else begin
      res_count <= (RB + 1)'(kept + int'(resend_push[0]) + int'(resend_push[1]));
    end
    for (int i = 0; i < RESENDS; i++) begin
      for (int m = 1; m < 4; m++) begin
        if ((popped == m) & (i + m < RESENDS)) begin
          res_entry[i] <= res_entry[(i + m) % RESENDS];
        end
      end
      if (resend_push[0] & (i == kept)) begin
        res_entry[i] <= resend_data[0];
      end
      if (resend_push[1] & (i == kept + 1)) begin
        res_entry[i] <= resend_data[1];
      end
    end
  end

  // Patch queue: opened at a patch's first operation, grown with its length at each of its
  // operations and closed at its last. It shifts, so that the current patch is entry 0.
  // Room for one more open, and for the one that may be on its way
  assign patch_space = (int'(patch_count) < PATCHES - 1);

  always_ff @(posedge clk) begin
    logic [PB:0] kept;
    logic [PB:0] newest;
    kept = patch_count - {{PB{1'b0}}, load & out_last};
    newest = patch_open ? kept : kept - 1'b1;
    if (rst) begin
      patch_count <= '0;
    end else begin
      patch_count <= kept + {{PB{1'b0}}, patch_open};
    end
    for (int i = 0; i < PATCHES; i++) begin
      if (load & out_last & (i + 1 < PATCHES)) begin
        patch[i] <= patch[(i + 1) % PATCHES];
      end
      if (patch_open & (kept == (PB + 1)'(i))) begin
        patch[i] <= {patch_info, 16'd0, 1'b0};
      end
      if (patch_grow & (newest == (PB + 1)'(i))) begin
        patch[i].length <= patch_length;
        patch[i].closed <= patch_close;
      end
    end
  end

  assign idle = (patch_count == '0) & ~vx_valid;

endmodule
