// Tessellation factor expander
module tess_expander (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hs_valid,
  output logic         hs_ready,
  input  logic [255:0] hs_data,
  output logic         ds_valid,
  input  logic         ds_ready,
  output logic [511:0] ds_data,
  output logic [3:0]   ds_vcount,
  output logic [7:0]   ds_vtag,
  output logic         ds_vfirst,
  output logic         ds_vlast,
  output logic [31:0]  ds_handle,
  output logic [5:0]   ds_icount,
  output logic [7:0]   ds_itag,
  output logic         ds_ifirst,
  output logic         ds_ilast,
  output logic         ds_ilines,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // Resets
  logic         rst;
  logic         prst;

  // Patch input to store
  logic         accept_en;
  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] stamped_data;
  logic [255:0] rec_data;
  logic         rec_accepted;
  logic         input_idle;

  // Store to factor unit
  logic         fr_valid;
  logic         fr_ready;
  logic [255:0] fr_data;
  logic [7:0]   fr_tag;
  logic         st_ce;
  logic         st_we;
  logic [7:0]   st_addr;
  logic [255:0] st_wd;
  logic [255:0] st_rd;
  logic         store_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         store_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         entry_retired;

  // Batch retirement
  logic         batch_inc_valid;
  logic [7:0]   batch_inc_tag;
  logic         batch_dec_valid;
  logic [7:0]   batch_dec_tag;
  logic         patch_done_valid;
  logic [7:0]   patch_done_tag;

  // Patch descriptor
  logic         pd_valid;
  logic         pd_ready;
  logic [7:0]   pd_tag;
  logic [31:0]  pd_handle;
  logic [1:0]   pd_domain;
  logic         pd_cull;
  logic [41:0]  pd_n;
  logic [143:0] pd_l;
  logic [143:0] pd_sa;
  logic [143:0] pd_sb;

  // Reuse cache ports
  logic [3:0]   rc_ce;
  logic [3:0]   rc_we;
  logic [31:0]  rc_addr;
  logic [255:0] rc_wd;
  logic [255:0] rc_rd;

  // Vertex and primitive channels
  logic         vx_valid;
  logic         vx_ready;
  logic [3:0]   vx_count;
  logic [255:0] vx_data;
  logic [7:0]   vx_tag;
  logic [31:0]  vx_handle;
  logic         vx_first;
  logic         vx_last;
  logic         vx_lines;
  logic         ix_valid;
  logic         ix_ready;
  logic [5:0]   ix_count;
  logic [383:0] ix_data;
  logic [15:0]  ix_oldest;
  logic [15:0]  ix_newest;
  logic [7:0]   ix_tag;
  logic         ix_first;
  logic         ix_last;
  logic         ix_lines;
  logic         wk_floor_valid;
  logic [7:0]   wk_floor_tag;
  logic [15:0]  wk_floor;
  logic         walk_idle;
  logic         gen_first;
  logic         gen_last;

  // Index buffer ports
  logic [1:0]   ib_ce;
  logic [1:0]   ib_we;
  logic [11:0]  ib_addr;
  logic [511:0] ib_wd;
  logic [511:0] ib_rd;

  // Counters and status
  logic [3:0]   cnt_vertices_inc;
  logic [5:0]   cnt_indices_inc;
  logic         cnt_stall;
  logic         cnt_patch_culled;
  logic         batcher_idle;
  logic         core_idle;
  logic         idle_status;

  // Register crossings
  logic         cfg_enable;
  logic [6:0]   cfg_max_factor;
  logic         cfg_req;
  logic [7:0]   cfg_word;
  logic         cfg_ack;
  logic         snap_req;
  logic [2:0]   snap_sel;
  logic         snap_ack;
  logic [31:0]  snap_data;

  // Memory test
  logic         bist_req;
  logic         bist_ack;
  logic [9:0]   bist_status;
  logic         bist_hold;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_ce_index;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [255:0] bist_wd;

  // Tie off the scan outputs, the chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the core and APB resets
  reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  // Close the input port while BIST is requested or running
  assign accept_en = cfg_enable & ~bist_hold;

  // Report idle when no patch is left in the pipeline
  assign core_idle = input_idle & store_empty & walk_idle & batcher_idle;

  // Count culled patches on the descriptor channel
  assign cnt_patch_culled = pd_valid & pd_ready & pd_cull;

  // Stamp the clamp in force at acceptance into the record's reserved bits, so that a later
  // CTRL write leaves records already accepted as they were
  assign stamped_data = {hs_data[255:203], cfg_max_factor, hs_data[195:0]};

  patch_input u_patch_input (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .accept_en    (accept_en),
    .hs_valid     (hs_valid),
    .hs_ready     (hs_ready),
    .hs_data      (stamped_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_accepted (rec_accepted),
    .rec_retired  (entry_retired),
    .input_idle   (input_idle)
  );

  patch_store u_patch_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .fr_valid         (fr_valid),
    .fr_ready         (fr_ready),
    .fr_data          (fr_data),
    .fr_tag           (fr_tag),
    .st_ce            (st_ce),
    .st_we            (st_we),
    .st_addr          (st_addr),
    .st_wd            (st_wd),
    .st_rd            (st_rd),
    .batch_inc_valid  (batch_inc_valid),
    .batch_inc_tag    (batch_inc_tag),
    .batch_dec_valid  (batch_dec_valid),
    .batch_dec_tag    (batch_dec_tag),
    .patch_done_valid (patch_done_valid),
    .patch_done_tag   (patch_done_tag),
    .store_empty      (store_empty),
    .store_full       (store_full),
    .entry_retired    (entry_retired)
  );

  factor_unit u_factor_unit (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_data        (fr_data),
    .fr_tag         (fr_tag),
    .cfg_max_factor (fr_data[202:196]),
    .pd_valid       (pd_valid),
    .pd_ready       (pd_ready),
    .pd_tag         (pd_tag),
    .pd_handle      (pd_handle),
    .pd_domain      (pd_domain),
    .pd_cull        (pd_cull),
    .pd_n           (pd_n),
    .pd_l           (pd_l),
    .pd_sa          (pd_sa),
    .pd_sb          (pd_sb)
  );

  walk_core u_walk_core (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pd_valid       (pd_valid),
    .pd_ready       (pd_ready),
    .pd_tag         (pd_tag),
    .pd_handle      (pd_handle),
    .pd_domain      (pd_domain),
    .pd_cull        (pd_cull),
    .pd_n           (pd_n),
    .pd_l           (pd_l),
    .pd_sa          (pd_sa),
    .pd_sb          (pd_sb),
    .rc_ce          (rc_ce),
    .rc_we          (rc_we),
    .rc_addr        (rc_addr),
    .rc_wd          (rc_wd),
    .rc_rd          (rc_rd),
    .vx_valid       (vx_valid),
    .vx_ready       (vx_ready),
    .vx_count       (vx_count),
    .vx_data        (vx_data),
    .vx_tag         (vx_tag),
    .vx_handle      (vx_handle),
    .vx_first       (vx_first),
    .vx_last        (vx_last),
    .vx_lines       (vx_lines),
    .ix_valid       (ix_valid),
    .ix_ready       (ix_ready),
    .ix_count       (ix_count),
    .ix_data        (ix_data),
    .ix_oldest      (ix_oldest),
    .ix_newest      (ix_newest),
    .ix_tag         (ix_tag),
    .ix_first       (ix_first),
    .ix_last        (ix_last),
    .ix_lines       (ix_lines),
    .wk_floor_valid (wk_floor_valid),
    .wk_floor_tag   (wk_floor_tag),
    .wk_floor       (wk_floor),
    .walk_idle      (walk_idle),
    .gen_first      (gen_first),
    .gen_last       (gen_last)
  );

  batcher u_batcher (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .vx_valid         (vx_valid),
    .vx_ready         (vx_ready),
    .vx_count         (vx_count),
    .vx_data          (vx_data),
    .vx_tag           (vx_tag),
    .vx_handle        (vx_handle),
    .vx_first         (vx_first),
    .vx_last          (vx_last),
    .vx_lines         (vx_lines),
    .ix_valid         (ix_valid),
    .ix_ready         (ix_ready),
    .ix_count         (ix_count),
    .ix_data          (ix_data),
    .ix_oldest        (ix_oldest),
    .ix_newest        (ix_newest),
    .ix_tag           (ix_tag),
    .ix_first         (ix_first),
    .ix_last          (ix_last),
    .ix_lines         (ix_lines),
    .wk_floor_valid   (wk_floor_valid),
    .wk_floor_tag     (wk_floor_tag),
    .wk_floor         (wk_floor),
    .ib_ce            (ib_ce),
    .ib_we            (ib_we),
    .ib_addr          (ib_addr),
    .ib_wd            (ib_wd),
    .ib_rd            (ib_rd),
    .ds_valid         (ds_valid),
    .ds_ready         (ds_ready),
    .ds_data          (ds_data),
    .ds_vcount        (ds_vcount),
    .ds_vtag          (ds_vtag),
    .ds_vfirst        (ds_vfirst),
    .ds_vlast         (ds_vlast),
    .ds_handle        (ds_handle),
    .ds_icount        (ds_icount),
    .ds_itag          (ds_itag),
    .ds_ifirst        (ds_ifirst),
    .ds_ilast         (ds_ilast),
    .ds_ilines        (ds_ilines),
    .batch_inc_valid  (batch_inc_valid),
    .batch_inc_tag    (batch_inc_tag),
    .batch_dec_valid  (batch_dec_valid),
    .batch_dec_tag    (batch_dec_tag),
    .patch_done_valid (patch_done_valid),
    .patch_done_tag   (patch_done_tag),
    .cnt_vertices_inc (cnt_vertices_inc),
    .cnt_indices_inc  (cnt_indices_inc),
    .cnt_stall        (cnt_stall),
    .batcher_idle     (batcher_idle)
  );

  core_regs u_core_regs (
    .clk              (clk),
    .rst              (rst),
    .apb_rst          (prst),
    .cfg_req          (cfg_req),
    .cfg_word         (cfg_word),
    .cfg_ack          (cfg_ack),
    .cfg_enable       (cfg_enable),
    .cfg_max_factor   (cfg_max_factor),
    .snap_req         (snap_req),
    .snap_sel         (snap_sel),
    .snap_ack         (snap_ack),
    .snap_data        (snap_data),
    .cnt_patch_in     (rec_accepted),
    .cnt_patch_culled (cnt_patch_culled),
    .cnt_vertices_inc (cnt_vertices_inc),
    .cnt_indices_inc  (cnt_indices_inc),
    .cnt_stall        (cnt_stall),
    .gen_first        (gen_first),
    .gen_last         (gen_last),
    .core_idle        (core_idle),
    .idle_status      (idle_status)
  );

  apb_regs u_apb_regs (
    .pclk      (pclk),
    .rst       (prst),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .core_rst  (rst),
    .core_idle (idle_status),
    .cfg_req   (cfg_req),
    .cfg_word  (cfg_word),
    .cfg_ack   (cfg_ack),
    .snap_req  (snap_req),
    .snap_sel  (snap_sel),
    .snap_ack  (snap_ack),
    .snap_data (snap_data)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst           (rst),
    .trst_n        (trst_n),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack),
    .bist_status   (bist_status),
    .core_idle     (core_idle),
    .bist_hold     (bist_hold),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_ce_index (bist_ce_index),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wd       (bist_wd),
    .rd_store_lo   (st_rd[127:0]),
    .rd_store_hi   (st_rd[255:128]),
    .rd_reuse      (rc_rd),
    .rd_index      (ib_rd)
  );

  jtag_tap u_jtag_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .rst_n       (rst_n),
    .bist_req    (bist_req),
    .bist_ack    (bist_ack),
    .bist_status (bist_status)
  );

  // Patch store macros
  sram_patch u_store_lo (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (st_ce),
    .we        (st_we),
    .addr      (st_addr),
    .wd        (st_wd[127:0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd[127:0]),
    .rd        (st_rd[127:0])
  );

  sram_patch u_store_hi (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (st_ce),
    .we        (st_we),
    .addr      (st_addr),
    .wd        (st_wd[255:128]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd[127:0]),
    .rd        (st_rd[255:128])
  );

  // Reuse cache macros, bank c for domain corner c
  sram_reuse u_reuse0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (rc_ce[0]),
    .we        (rc_we[0]),
    .addr      (rc_addr[7:0]),
    .wd        (rc_wd[63:0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd[63:0]),
    .rd        (rc_rd[63:0])
  );

  sram_reuse u_reuse1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (rc_ce[1]),
    .we        (rc_we[1]),
    .addr      (rc_addr[15:8]),
    .wd        (rc_wd[127:64]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd[63:0]),
    .rd        (rc_rd[127:64])
  );

  sram_reuse u_reuse2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (rc_ce[2]),
    .we        (rc_we[2]),
    .addr      (rc_addr[23:16]),
    .wd        (rc_wd[191:128]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd[63:0]),
    .rd        (rc_rd[191:128])
  );

  sram_reuse u_reuse3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (rc_ce[3]),
    .we        (rc_we[3]),
    .addr      (rc_addr[31:24]),
    .wd        (rc_wd[255:192]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd[63:0]),
    .rd        (rc_rd[255:192])
  );

  // Index buffer macros
  sram_index u_index0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (ib_ce[0]),
    .we        (ib_we[0]),
    .addr      (ib_addr[5:0]),
    .wd        (ib_wd[255:0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce_index),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[5:0]),
    .bist_wd   (bist_wd),
    .rd        (ib_rd[255:0])
  );

  sram_index u_index1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (ib_ce[1]),
    .we        (ib_we[1]),
    .addr      (ib_addr[11:6]),
    .wd        (ib_wd[511:256]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce_index),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[5:0]),
    .bist_wd   (bist_wd),
    .rd        (ib_rd[511:256])
  );

endmodule
