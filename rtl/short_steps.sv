// Short steps of one factor
module short_steps (
  input  logic [20:0] partial,
  input  logic [6:0]  segments,
  input  logic [3:0]  nibble,
  output logic [23:0] short_a,
  output logic [23:0] short_b
);

  localparam logic [23:0] ONE = 24'h80_0000;

  logic [5:0]  excess;
  logic [9:0]  product;
  logic [23:0] remainder;

  // Finish ONE - (n - 2) * L with the last nibble of L
  assign excess = 6'(segments - 7'd2);
  assign product = excess * nibble;
  assign remainder = ONE + {partial, 3'd0} - {14'd0, product};

  // Halve it, the odd unit going to the second short step
  assign short_a = (segments == 7'd1) ? ONE : {1'b0, remainder[23:1]};
  assign short_b = (segments == 7'd1) ? ONE : {1'b0, remainder[23:1] + {22'd0, remainder[0]}};

endmodule
