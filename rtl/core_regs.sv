// Core register side
module core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst,
  input  logic        cfg_req,
  input  logic [7:0]  cfg_word,
  output logic        cfg_ack,
  output logic        cfg_enable,
  output logic [6:0]  cfg_max_factor,
  input  logic        snap_req,
  input  logic [2:0]  snap_sel,
  output logic        snap_ack,
  output logic [31:0] snap_data,
  input  logic        cnt_patch_in,
  input  logic        cnt_patch_culled,
  input  logic [3:0]  cnt_vertices_inc,
  input  logic [5:0]  cnt_indices_inc,
  input  logic        cnt_stall,
  input  logic        gen_first,
  input  logic        gen_last,
  input  logic        core_idle,
  output logic        idle_status
);

  logic        apb_rst_sync;
  logic        cfg_req_sync;
  logic        snap_req_sync;

  logic        patch_in_inc;
  logic        patch_culled_inc;
  logic [3:0]  vertices_inc;
  logic [5:0]  indices_inc;
  logic        stall_inc;
  logic        gen_first_seen;
  logic        gen_last_seen;

  logic [31:0] patches_in;
  logic [31:0] patches_culled;
  logic [31:0] vertices_out;
  logic [31:0] indices_out;
  logic [31:0] stall_cycles;
  logic        gen_running;
  logic [15:0] gen_count;
  logic [15:0] gen_cycles;
  logic [31:0] snap_value;

  logic [6:0]  max_factor_word;
  logic [6:0]  max_factor_clamped;

  // Synchronize the APB side
  sync_2ff #(.W(3)) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({apb_rst, cfg_req, snap_req}),
    .q   ({apb_rst_sync, cfg_req_sync, snap_req_sync})
  );

  // Clamp the maximum factor to 1..64
  assign max_factor_word = cfg_word[7:1];
  always_comb begin
    if (max_factor_word == 7'd0) begin
      max_factor_clamped = 7'd1;
    end else if (max_factor_word > 7'd64) begin
      max_factor_clamped = 7'd64;
    end else begin
      max_factor_clamped = max_factor_word;
    end
  end

  // Load the configuration word, held stable while the request is high.
  // The port stays closed after reset until the register file sends CTRL again.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_max_factor <= 7'd64;
    end else if (apb_rst_sync) begin
      cfg_ack <= 1'b0;
    end else if (cfg_req_sync & ~cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_enable <= cfg_word[0];
      cfg_max_factor <= max_factor_clamped;
    end else if (~cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // Register the counter increments
  always_ff @(posedge clk) begin
    if (rst) begin
      patch_in_inc <= 1'b0;
      patch_culled_inc <= 1'b0;
      vertices_inc <= '0;
      indices_inc <= '0;
      stall_inc <= 1'b0;
      gen_first_seen <= 1'b0;
      gen_last_seen <= 1'b0;
      idle_status <= 1'b0;
    end else begin
      patch_in_inc <= cnt_patch_in;
      patch_culled_inc <= cnt_patch_culled;
      vertices_inc <= cnt_vertices_inc;
      indices_inc <= cnt_indices_inc;
      stall_inc <= cnt_stall;
      gen_first_seen <= gen_first;
      gen_last_seen <= gen_last;
      idle_status <= core_idle;
    end
  end

  // Count
  always_ff @(posedge clk) begin
    if (rst) begin
      patches_in <= '0;
      patches_culled <= '0;
      vertices_out <= '0;
      indices_out <= '0;
      stall_cycles <= '0;
    end else begin
      patches_in <= patches_in + {31'd0, patch_in_inc};
      patches_culled <= patches_culled + {31'd0, patch_culled_inc};
      vertices_out <= vertices_out + {28'd0, vertices_inc};
      indices_out <= indices_out + {26'd0, indices_inc};
      stall_cycles <= stall_cycles + {31'd0, stall_inc};
    end
  end

  // Time the lanes from a patch's first point to its last, inclusive.
  // A last point in the cycle of a first point closes the running patch, or else the new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      gen_running <= 1'b0;
      gen_count <= '0;
      gen_cycles <= '0;
    end else begin
      if (gen_running & gen_last_seen) begin
        gen_cycles <= gen_count + 16'd1;
      end
      if (gen_first_seen) begin
        gen_count <= 16'd1;
        if (gen_last_seen & ~gen_running) begin
          gen_cycles <= 16'd1;
          gen_running <= 1'b0;
        end else begin
          gen_running <= 1'b1;
        end
      end else if (gen_running) begin
        gen_count <= gen_count + 16'd1;
        if (gen_last_seen) begin
          gen_running <= 1'b0;
        end
      end
    end
  end

  // Take a snapshot, the select is stable while the request is high
  always_comb begin
    case (snap_sel)
      3'd0: snap_value = patches_in;
      3'd1: snap_value = patches_culled;
      3'd2: snap_value = vertices_out;
      3'd3: snap_value = indices_out;
      3'd5: snap_value = {16'd0, gen_cycles};
      default: snap_value = stall_cycles;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
      snap_data <= '0;
    end else if (apb_rst_sync) begin
      snap_ack <= 1'b0;
    end else if (snap_req_sync & ~snap_ack) begin
      snap_ack <= 1'b1;
      snap_data <= snap_value;
    end else if (~snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

endmodule
