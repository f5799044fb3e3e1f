// Connectivity slot
module connectivity_slot #(
  parameter int SLOT = 0
) (
  input  logic        second,
  input  logic [1:0]  major_class,
  input  logic [1:0]  minor_class,
  input  logic        major_step,
  input  logic        step_end,
  // Values of the group's two commands, the second command's in the upper half
  input  logic [15:0] major_near,
  input  logic [15:0] major_far,
  input  logic [15:0] major_mid,
  input  logic [15:0] minor_mid,
  input  logic [15:0] major_first,
  input  logic [15:0] minor_first,
  input  logic [15:0] minor_last,
  input  logic [15:0] major_last,
  input  logic [1:0]  major_desc,
  input  logic [1:0]  minor_desc,
  input  logic [1:0]  swap,
  input  logic [1:0]  parity,
  input  logic [7:0]  next_major,
  input  logic [7:0]  next_minor,
  output logic [7:0]  major_position,
  output logic [7:0]  minor_position,
  output logic [7:0]  index_first,
  output logic [7:0]  index_second,
  output logic [7:0]  index_third
);

  localparam logic [7:0] STEP = 8'(SLOT);
  localparam logic [7:0] HALF = 8'(SLOT / 2);
  localparam logic       ODD = (SLOT % 2) == 1;

  localparam logic [1:0] MAJOR_FIRST = 2'd0;
  localparam logic [1:0] MAJOR_NEAR = 2'd1;
  localparam logic [1:0] MAJOR_FAR = 2'd2;

  localparam logic [1:0] MINOR_FIRST = 2'd0;
  localparam logic [1:0] MINOR_LAST = 2'd1;

  logic       part;
  logic [7:0] major_base;
  logic [7:0] major_add;
  logic [7:0] minor_base;
  logic [7:0] minor_add;

  assign part = second;

  // The two commands' values as arrays, the second command's at index 1
  logic [7:0] near [2];
  logic [7:0] far [2];
  logic [7:0] mid [2];
  logic [7:0] minor_middle [2];
  logic [7:0] first [2];
  logic [7:0] minor_start [2];
  logic [7:0] minor_end [2];
  logic [7:0] last [2];

  for (genvar p = 0; p < 2; p++) begin : g_part
    assign near[p] = major_near[8*p +: 8];
    assign far[p] = major_far[8*p +: 8];
    assign mid[p] = major_mid[8*p +: 8];
    assign minor_middle[p] = minor_mid[8*p +: 8];
    assign first[p] = major_first[8*p +: 8];
    assign minor_start[p] = minor_first[8*p +: 8];
    assign minor_end[p] = minor_last[8*p +: 8];
    assign last[p] = major_last[8*p +: 8];
  end

  // Pick the base and offset of the longer side
  always_comb begin
    if (major_class == MAJOR_FIRST) begin
      major_base = first[part];
      major_add = 8'd0;
    end else if (major_class == MAJOR_NEAR) begin
      major_base = near[part];
      major_add = STEP;
    end else if (major_class == MAJOR_FAR) begin
      major_base = far[part];
      major_add = STEP;
    end else begin
      major_base = mid[part];
      major_add = HALF + {7'd0, ODD & parity[part]};
    end
  end

  // Pick the base and offset of the shorter side
  always_comb begin
    if (minor_class == MINOR_FIRST) begin
      minor_base = minor_start[part];
      minor_add = 8'd0;
    end else if (minor_class == MINOR_LAST) begin
      minor_base = minor_end[part];
      minor_add = 8'd0;
    end else begin
      minor_base = minor_middle[part];
      minor_add = HALF + {7'd0, ODD | parity[part]};
    end
  end

  // Undo the complement of descending runs
  assign major_position = (major_base + major_add) ^ {8{major_desc[part]}};
  assign minor_position = (minor_base + minor_add) ^ {8{minor_desc[part]}};

  // Order the triangle as a_i, then a_i+1 or b_j+1, then b_j
  assign index_first = swap[part] ? minor_position : major_position;
  assign index_third = swap[part] ? major_position : minor_position;
  assign index_second = step_end ? last[part] :
                        major_step ? next_major : next_minor;

endmodule
