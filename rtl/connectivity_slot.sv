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

  // The command that this slot belongs to
  logic [7:0] near;
  logic [7:0] far;
  logic [7:0] mid;
  logic [7:0] minor_middle;
  logic [7:0] first;
  logic [7:0] minor_start;
  logic [7:0] minor_end;
  logic [7:0] last;
  logic       desc;
  logic       minor_descending;
  logic       swapped;
  logic       odd_parity;

  assign near = part ? major_near[15:8] : major_near[7:0];
  assign far = part ? major_far[15:8] : major_far[7:0];
  assign mid = part ? major_mid[15:8] : major_mid[7:0];
  assign minor_middle = part ? minor_mid[15:8] : minor_mid[7:0];
  assign first = part ? major_first[15:8] : major_first[7:0];
  assign minor_start = part ? minor_first[15:8] : minor_first[7:0];
  assign minor_end = part ? minor_last[15:8] : minor_last[7:0];
  assign last = part ? major_last[15:8] : major_last[7:0];
  assign desc = part ? major_desc[1] : major_desc[0];
  assign minor_descending = part ? minor_desc[1] : minor_desc[0];
  assign swapped = part ? swap[1] : swap[0];
  assign odd_parity = part ? parity[1] : parity[0];

  // Pick the base and offset of the longer side
  always_comb begin
    if (major_class == MAJOR_FIRST) begin
      major_base = first;
      major_add = 8'd0;
    end else if (major_class == MAJOR_NEAR) begin
      major_base = near;
      major_add = STEP;
    end else if (major_class == MAJOR_FAR) begin
      major_base = far;
      major_add = STEP;
    end else begin
      major_base = mid;
      major_add = HALF + {7'd0, ODD & odd_parity};
    end
  end

  // Pick the base and offset of the shorter side
  always_comb begin
    if (minor_class == MINOR_FIRST) begin
      minor_base = minor_start;
      minor_add = 8'd0;
    end else if (minor_class == MINOR_LAST) begin
      minor_base = minor_end;
      minor_add = 8'd0;
    end else begin
      minor_base = minor_middle;
      minor_add = HALF + {7'd0, ODD | odd_parity};
    end
  end

  // Undo the complement of descending runs
  assign major_position = (major_base + major_add) ^ {8{desc}};
  assign minor_position = (minor_base + minor_add) ^ {8{minor_descending}};

  // Order the triangle as a_i, then a_i+1 or b_j+1, then b_j
  assign index_first = swapped ? minor_position : major_position;
  assign index_third = swapped ? major_position : minor_position;
  assign index_second = step_end ? last :
                        major_step ? next_major : next_minor;

endmodule
