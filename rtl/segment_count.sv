// Segment count and divisor of one factor
module segment_count (
  input  logic [1:0]  mode,
  input  logic        bump,
  input  logic [14:0] fixed,
  output logic [6:0]  segments,
  output logic [14:0] divisor,
  output logic [15:0] divisor3
);

  localparam logic [1:0] POW2 = 2'd1;
  localparam logic [1:0] FRAC_ODD = 2'd2;
  localparam logic [1:0] FRAC_EVEN = 2'd3;

  logic [6:0]  count;
  logic [6:0]  adjusted;
  logic [7:0]  adjusted3;
  logic [15:0] fixed3;

  // Round up to whole segments
  assign count = fixed[14:8] + {6'd0, |fixed[7:0]};

  // Round the count to the partitioning mode
  always_comb begin
    case (mode)
      POW2: begin
        if (count > 7'd32)      adjusted = 7'd64;
        else if (count > 7'd16) adjusted = 7'd32;
        else if (count > 7'd8)  adjusted = 7'd16;
        else if (count > 7'd4)  adjusted = 7'd8;
        else if (count > 7'd2)  adjusted = 7'd4;
        else                    adjusted = count;
      end
      FRAC_ODD:  adjusted = count | 7'd1;
      FRAC_EVEN: adjusted = count + {6'd0, count[0]};
      default:   adjusted = count;
    endcase
  end

  // Triple both candidates ahead of the select
  assign adjusted3 = {1'b0, adjusted} + {adjusted, 1'b0};
  assign fixed3 = {1'b0, fixed} + {fixed, 1'b0};

  // Select the divisor: the factor itself in the fractional modes, else the count.
  // A bumped inside factor is two whole segments.
  always_comb begin
    if (bump) begin
      segments = 7'd2;
      divisor = 15'd512;
      divisor3 = 16'd1536;
    end else begin
      segments = adjusted;
      divisor = mode[1] ? fixed : {adjusted, 8'd0};
      divisor3 = mode[1] ? fixed3 : {adjusted3, 8'd0};
    end
  end

endmodule
