// Macro wrapper test-mode check

module tb_pattern_check #(
  parameter int WIDTH = 128,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    test_mode,
  input logic                    ce,
  input logic                    we,
  input logic [ADDRESS_BITS-1:0] addr,
  input logic [WIDTH-1:0]        wd,
  input logic [WIDTH-1:0]        rd
);

  int reads = 0;
  int writes = 0;
  int misses = 0;
  string test;
  logic [WIDTH-1:0] expected;

  // Compare the read data with the pattern of this cycle's inputs
  // The inputs are sampled at the falling edge, where they have settled.
  always @(negedge clk) begin
    if (test_mode === 1'b1) begin
      for (int i = 0; i < WIDTH; i++) begin
        expected[i] = wd[i] ^ addr[i % ADDRESS_BITS] ^ (i % 2 == 1 ? we : ce);
      end
      if (rd !== expected) begin
        misses++;
        if (misses <= 3) begin
          $error("test mode: %m read %h, expected %h (ce %b, we %b, addr %h)", rd, expected, ce, we, addr);
        end
      end
      if (ce === 1'b1 && we === 1'b1) writes++;
      if (ce === 1'b1 && we === 1'b0) reads++;
    end
  end

  // Report the accesses checked, and fail the run that drives test-mode traffic if one kind is missing
  final begin
    if ($value$plusargs("test=%s", test) && test == "window") begin
      $display("%m: %0d reads and %0d writes checked in test mode, %0d misses", reads, writes, misses);
      if (reads == 0 || writes == 0) begin
        $error("test mode: %m had %0d reads and %0d writes, expected both", reads, writes);
      end
    end
  end

endmodule

// The wrappers exist only at RTL, so on a netlist these bind nothing
bind sram_patch tb_pattern_check #(.WIDTH(128), .ADDRESS_BITS(8)) u_pattern_check (
  .clk, .test_mode, .ce, .we, .addr, .wd, .rd
);
bind sram_reuse tb_pattern_check #(.WIDTH(64), .ADDRESS_BITS(8)) u_pattern_check (
  .clk, .test_mode, .ce, .we, .addr, .wd, .rd
);
bind sram_index tb_pattern_check #(.WIDTH(256), .ADDRESS_BITS(6)) u_pattern_check (
  .clk, .test_mode, .ce, .we, .addr, .wd, .rd
);
