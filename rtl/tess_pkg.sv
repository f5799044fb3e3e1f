// Shared constants
package tess_pkg;

  localparam int LANES = 8;

  localparam int STORE_DEPTH = 256;

  localparam logic [31:0] BLOCK_ID = 32'h7E55_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_4001;
  localparam logic [31:0] JTAG_IDCODE = 32'h1E5A_7001;

endpackage
