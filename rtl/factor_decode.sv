// FP32 factor decode
module factor_decode (
  input  logic [31:0] value,
  input  logic        low_two,
  input  logic [6:0]  high,
  output logic [14:0] fixed,
  output logic        positive
);

  logic [7:0]  exponent;
  logic        nan;
  logic        tiny;
  logic        huge;
  logic [2:0]  scale;
  logic [14:0] doubled;
  logic [14:0] rounded;
  logic        above;
  logic        below;
  logic        take_low;
  logic        take_high;

  // Classify the value
  assign exponent = value[30:23];
  assign nan = (&exponent) && (|value[22:0]);
  assign positive = !value[31] && !nan && (|value[30:0]);
  assign tiny = exponent < 8'd126;
  assign huge = exponent > 8'd132;

  // Align 0.5 <= value < 64 to nine fractional bits
  // (exponent 126 gives scale 0, exponent 132 gives scale 6)
  assign scale = exponent[2:0] + 3'd2;
  assign doubled = 15'(({6'd0, 1'b1, value[22:0]} << scale) >> 15);

  // Round half up to eight fractional bits
  assign rounded = 15'((16'(doubled) + 16'd1) >> 1);

  // Compare against the clamps before rounding, so the compares run beside the adders
  assign above = {1'b0, doubled} > {high, 9'd0};
  assign below = doubled < (low_two ? 15'd1023 : 15'd511);

  assign take_low = !positive || tiny || (below && !huge);
  assign take_high = !take_low && (huge || above);

  // Clamp
  always_comb begin
    if (take_low) fixed = low_two ? 15'd512 : 15'd256;
    else if (take_high) fixed = {high, 8'd0};
    else fixed = rounded;
  end

endmodule
