// APB register file
module apb_regs (
  input  logic        pclk,
  input  logic        rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst,
  input  logic        core_idle,
  output logic        cfg_req,
  output logic [7:0]  cfg_word,
  input  logic        cfg_ack,
  output logic        snap_req,
  output logic [2:0]  snap_sel,
  input  logic        snap_ack,
  input  logic [31:0] snap_data
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_COUNTER_FIRST = 10'h004;
  localparam logic [9:0] WORD_COUNTER_LAST = 10'h009;

  logic        core_rst_sync;
  logic        core_idle_sync;
  logic        cfg_ack_sync;
  logic        snap_ack_sync;

  logic        setup;
  logic        complete;
  logic        aligned;
  logic [9:0]  word;
  logic [2:0]  counter_offset;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_counter;

  logic        ctrl_enable;
  logic [6:0]  ctrl_max_factor;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic        cfg_dirty;
  logic        snap_pending;

  // Synchronize the core side
  sync_2ff #(.W(4)) u_sync (
    .clk (pclk),
    .rst (rst),
    .d   ({core_rst, core_idle, cfg_ack, snap_ack}),
    .q   ({core_rst_sync, core_idle_sync, cfg_ack_sync, snap_ack_sync})
  );

  // Decode the address
  // An access starts at its setup phase, or at its access phase when the setup phase fell
  // in the register file's reset, so that an access right after presetn still completes.
  assign setup = psel & ~pready & ~snap_pending;
  assign complete = psel & penable & pready;
  assign aligned = paddr[1:0] == 2'b00;
  assign word = paddr[11:2];
  assign counter_offset = word[2:0] - WORD_COUNTER_FIRST[2:0];

  assign hit_id = aligned & (word == WORD_ID);
  assign hit_ctrl = aligned & (word == WORD_CTRL);
  assign hit_status = aligned & (word == WORD_STATUS);
  assign hit_counter = aligned & (word >= WORD_COUNTER_FIRST) & (word <= WORD_COUNTER_LAST);

  assign ctrl_value = {17'd0, ctrl_max_factor, 7'd0, ctrl_enable};
  assign status_value = {29'd0, core_idle_sync, cfg_dirty | cfg_req, core_rst_sync};

  // Answer each access, counter reads wait for the snapshot
  always_ff @(posedge pclk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      snap_pending <= 1'b0;
      snap_sel <= '0;
    end else if (complete) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (setup) begin
      prdata <= '0;
      if (pwrite) begin
        pready <= 1'b1;
        pslverr <= ~hit_ctrl;
      end else if (hit_id) begin
        pready <= 1'b1;
        prdata <= tess_pkg::BLOCK_ID;
      end else if (hit_ctrl) begin
        pready <= 1'b1;
        prdata <= ctrl_value;
      end else if (hit_status) begin
        pready <= 1'b1;
        prdata <= status_value;
      end else if (hit_counter & ~core_rst_sync) begin
        snap_pending <= 1'b1;
        snap_sel <= counter_offset;
      end else begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end
    end else if (snap_pending) begin
      if (core_rst_sync) begin
        snap_pending <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (snap_req & snap_ack_sync) begin
        snap_pending <= 1'b0;
        pready <= 1'b1;
        prdata <= snap_data;
      end
    end
  end

  // Request the snapshot, abandon it when the core is reset
  always_ff @(posedge pclk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else if (core_rst_sync) begin
      snap_req <= 1'b0;
    end else if (snap_req & snap_ack_sync) begin
      snap_req <= 1'b0;
    end else if (snap_pending & ~snap_ack_sync) begin
      snap_req <= 1'b1;
    end
  end

  // Write CTRL
  always_ff @(posedge pclk) begin
    if (rst) begin
      ctrl_enable <= tess_pkg::CTRL_RESET[0];
      ctrl_max_factor <= tess_pkg::CTRL_RESET[14:8];
    end else if (complete & pwrite & hit_ctrl) begin
      ctrl_enable <= pwdata[0];
      ctrl_max_factor <= pwdata[14:8];
    end
  end

  // Send the configuration, again after a write, a reset of either side
  always_ff @(posedge pclk) begin
    if (rst) begin
      cfg_req <= 1'b0;
      cfg_word <= '0;
      cfg_dirty <= 1'b1;
    end else if (core_rst_sync) begin
      cfg_req <= 1'b0;
      cfg_dirty <= 1'b1;
    end else if (complete & pwrite & hit_ctrl) begin
      cfg_dirty <= 1'b1;
      if (cfg_req & cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end else if (cfg_req & cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end else if (~cfg_req & ~cfg_ack_sync & cfg_dirty) begin
      cfg_req <= 1'b1;
      cfg_word <= {ctrl_max_factor, ctrl_enable};
      cfg_dirty <= 1'b0;
    end
  end

endmodule
