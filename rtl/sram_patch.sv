// Patch store macro wrapper
module sram_patch (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wd,
  output logic [127:0] rd
);

  logic         select_ce;
  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wd;
  logic [127:0] macro_rd;
  logic [127:0] test_rd;

  // Select the BIST or the functional side
  assign select_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wd = bist_sel ? bist_wd : wd;

  // Keep the macro idle during scan shift
  assign macro_ce = select_ce & ~scan_en;

  // Clock the macro only for an access
  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (select_ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (macro_rd)
  );

  // Build the test pattern from the functional inputs
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      test_rd[i] = wd[i] ^ addr[i % 8] ^ ((i % 2 == 1) ? we : ce);
    end
  end

  // Replace the read data in test mode, so scan capture sees the logic in front of the macro
  assign rd = test_mode ? test_rd : macro_rd;

endmodule
