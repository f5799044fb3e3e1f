// Batcher vertex packer
module batch_vertex_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Vertex channel
  input  logic         vx_valid,
  output logic         vx_ready,
  input  logic [3:0]   vx_count,
  input  logic [255:0] vx_data,
  input  logic         vx_last,

  // Window tracker
  input  logic         alloc_ok,
  input  logic         beat_go,
  output logic [1:0]   seq,
  output logic         start,
  output logic         empty_end,
  output logic         batch_start,
  output logic         waiting,
  output logic         next_slot,
  output logic [15:0]  next_last,
  output logic         next_empty,

  // Beat to the port
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [3:0]   beat_count,
  output logic [12:0]  beat_index,
  output logic         beat_last,
  output logic         beat_held
);

  logic         mid;
  logic         had;
  logic         closed;
  logic [2:0]   fill;
  logic [12:0]  beat;
  logic [3:0]   closed_count;
  logic [255:0] held;

  logic         mid_next;
  logic         had_next;
  logic         closed_next;
  logic [2:0]   fill_next;
  logic [12:0]  beat_next;
  logic [3:0]   closed_count_next;
  logic [1:0]   seq_next;

  logic [4:0]   total;
  logic         fits;
  logic         accept;
  logic         closing;
  logic         direct;
  logic [255:0] rotated;
  logic [255:0] merged;
  logic [5:0]   batch_offset;

  // Rotate the group onto its beat slots
  always_comb begin
    rotated = vx_data;
    if (fill[0]) rotated = {rotated[223:0], rotated[255:224]};
    if (fill[1]) rotated = {rotated[191:0], rotated[255:192]};
    if (fill[2]) rotated = {rotated[127:0], rotated[255:128]};
    for (int s = 0; s < 8; s++) begin
      merged[32*s +: 32] = (closed || 3'(s) < fill) ? held[32*s +: 32] : rotated[32*s +: 32];
    end
  end

  // Take a group unless it completes a beat that cannot leave now
  assign total = {2'b0, fill} + {1'b0, vx_count};
  assign fits = (total < 5'd8) || (vx_last && total <= 5'd8);
  assign vx_ready = alloc_ok && !closed && (fits || beat_go);
  assign accept = vx_valid && vx_ready;

  assign start = vx_valid && !mid && !closed;
  assign waiting = closed || vx_valid;

  // Send a last beat with the group that closes it when it may leave at once.
  // beat_go checks the window for a whole beat, which covers a shorter one.
  assign closing = vx_last && fits && (total != 5'd0 || had);
  assign direct = accept && closing && beat_go;

  // Beat leaving this cycle
  assign beat_valid = (accept && !fits) || (closed && beat_go) || direct;
  assign beat_data = merged;
  assign beat_count = closed ? closed_count : (direct ? total[3:0] : 4'd8);
  assign beat_index = beat;
  assign beat_last = closed || direct;
  assign beat_held = closed;

  // Flag a group that holds position 32k
  assign batch_offset = {1'b0, beat[1:0], fill};
  assign batch_start = accept && (vx_count != 4'd0)
                       && (batch_offset == 6'd0 || batch_offset + {2'b0, vx_count} > 6'd32);

  // Next state
  always_comb begin
    mid_next = mid;
    had_next = had;
    closed_next = closed;
    fill_next = fill;
    beat_next = beat;
    closed_count_next = closed_count;
    seq_next = seq;
    empty_end = 1'b0;
    if (closed || direct) begin
      if (beat_go) begin
        mid_next = 1'b0;
        had_next = 1'b0;
        closed_next = 1'b0;
        fill_next = 3'd0;
        beat_next = 13'd0;
        seq_next = seq + 2'd1;
      end
    end else if (accept) begin
      mid_next = 1'b1;
      had_next = had || (vx_count != 4'd0);
      fill_next = total[2:0];
      if (!fits) begin
        beat_next = beat + 13'd1;
        if (vx_last) begin
          closed_next = 1'b1;
          closed_count_next = {1'b0, total[2:0]};
        end
      end else begin
        if (vx_last) begin
          if (total != 5'd0 || had) begin
            closed_next = 1'b1;
            closed_count_next = total[3:0];
          end else begin
            empty_end = 1'b1;
            mid_next = 1'b0;
            had_next = 1'b0;
            fill_next = 3'd0;
            beat_next = 13'd0;
            seq_next = seq + 2'd1;
          end
        end
      end
    end
  end

  // Last position of the beat that will wait next cycle
  assign next_slot = seq_next[0];
  assign next_empty = closed_next && closed_count_next == 4'd0;
  assign next_last = closed_next ? {beat_next, 3'b000} + {12'd0, closed_count_next} - 16'd1
                                 : {beat_next, 3'b111};

  always_ff @(posedge clk) begin
    if (rst) begin
      mid <= 1'b0;
      had <= 1'b0;
      closed <= 1'b0;
      fill <= 3'd0;
      beat <= 13'd0;
      closed_count <= 4'd0;
      seq <= 2'd0;
    end else begin
      mid <= mid_next;
      had <= had_next;
      closed <= closed_next;
      fill <= fill_next;
      beat <= beat_next;
      closed_count <= closed_count_next;
      seq <= seq_next;
    end
  end

  // Gate the held beat slices
  for (genvar g = 0; g < 4; g++) begin : g_held
    logic held_clk;

    clock_gate u_held_gate (
      .clk     (clk),
      .en      (accept),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held[64*g +: 64] <= fits ? merged[64*g +: 64] : rotated[64*g +: 64];
    end
  end

endmodule
