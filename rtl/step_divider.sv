// Full-step divider, four quotient bits a cycle
module step_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        advance,
  input  logic [14:0] divisor,
  input  logic [15:0] divisor3,
  input  logic [6:0]  segments,
  output logic [23:0] quotient_next,
  output logic [20:0] partial_next,
  output logic [6:0]  segments_held
);

  // 2^31 / 2^24, the remainder ahead of quotient bit 23
  localparam logic [13:0] START = 14'd128;

  logic [13:0] remainder;
  logic [19:0] quotient;
  logic [16:0] partial;
  logic [14:0] divisor_held;
  logic [15:0] divisor3_held;

  logic [1:0]  digit_high;
  logic [1:0]  digit_low;
  logic [13:0] remainder_mid;
  logic [13:0] remainder_next;
  logic [5:0]  excess;
  logic [9:0]  product;

  // One radix-4 restoring step: the largest multiple of the divisor that fits.
  // The kept difference is below the divisor, so its bits above 13 are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] radix4_step(input logic [13:0] rest, input logic [14:0] d,
                                              input logic [15:0] d3);
    logic [16:0] shifted;
    logic [16:0] less1;
    logic [16:0] less2;
    logic [16:0] less3;
    shifted = {1'b0, rest, 2'b00};
    less1 = shifted - {2'b00, d};
    less2 = shifted - {1'b0, d, 1'b0};
    less3 = shifted - {1'b0, d3};
    if (!less3[16])      radix4_step = {2'd3, less3[13:0]};
    else if (!less2[16]) radix4_step = {2'd2, less2[13:0]};
    else if (!less1[16]) radix4_step = {2'd1, less1[13:0]};
    else                 radix4_step = {2'd0, shifted[13:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Take two steps a cycle
  assign {digit_high, remainder_mid} = radix4_step(remainder, divisor_held, divisor3_held);
  assign {digit_low, remainder_next} = radix4_step(remainder_mid, divisor_held, divisor3_held);
  assign quotient_next = {quotient, digit_high, digit_low};

  // Accumulate -2 * (n - 2) * quotient, one nibble behind the quotient.
  // A single segment wraps here, and its short steps are replaced later.
  assign excess = 6'(segments_held - 7'd2);
  assign product = excess * quotient[3:0];
  assign partial_next = {partial, 4'd0} - {10'd0, product, 1'b0};

  // Gate the running state and the held operands
  logic step_clk;
  logic hold_clk;

  clock_gate u_step_gate (
    .clk     (clk),
    .en      (load | advance),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge step_clk) begin
    if (load) begin
      remainder <= START;
      quotient <= '0;
      partial <= '0;
    end else begin
      remainder <= remainder_next;
      quotient <= quotient_next[19:0];
      partial <= partial_next[16:0];
    end
  end

  always_ff @(posedge hold_clk) begin
    divisor_held <= divisor;
    divisor3_held <= divisor3;
    segments_held <= segments;
  end

endmodule
