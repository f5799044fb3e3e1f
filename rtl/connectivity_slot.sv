// Connectivity slot
module connectivity_slot #(
  parameter int SLOT = 0
) (
  input  logic       second,
  input  logic [1:0] major_class,
  input  logic [1:0] minor_class,
  input  logic       major_step,
  input  logic       step_end,
  input  logic [7:0] major_near [2],
  input  logic [7:0] major_far [2],
  input  logic [7:0] major_mid [2],
  input  logic [7:0] minor_mid [2],
  input  logic [7:0] major_first [2],
  input  logic [7:0] minor_first [2],
  input  logic [7:0] minor_last [2],
  input  logic [7:0] major_last [2],
  input  logic       major_desc [2],
  input  logic       minor_desc [2],
  input  logic       swap [2],
  input  logic       parity [2],
  input  logic [7:0] next_major,
  input  logic [7:0] next_minor,
  output logic [7:0] major_position,
  output logic [7:0] minor_position,
  output logic [7:0] index_first,
  output logic [7:0] index_second,
  output logic [7:0] index_third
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

  // Pick the base and offset of the longer side
  always_comb begin
    if (major_class == MAJOR_FIRST) begin
      major_base = major_first[part];
      major_add = 8'd0;
    end else if (major_class == MAJOR_NEAR) begin
      major_base = major_near[part];
      major_add = STEP;
    end else if (major_class == MAJOR_FAR) begin
      major_base = major_far[part];
      major_add = STEP;
    end else begin
      major_base = major_mid[part];
      major_add = HALF + {7'd0, ODD & parity[part]};
    end
  end

  // Pick the base and offset of the shorter side
  always_comb begin
    if (minor_class == MINOR_FIRST) begin
      minor_base = minor_first[part];
      minor_add = 8'd0;
    end else if (minor_class == MINOR_LAST) begin
      minor_base = minor_last[part];
      minor_add = 8'd0;
    end else begin
      minor_base = minor_mid[part];
      minor_add = HALF + {7'd0, ODD | parity[part]};
    end
  end

  // Undo the complement of descending runs
  assign major_position = (major_base + major_add) ^ {8{major_desc[part]}};
  assign minor_position = (minor_base + minor_add) ^ {8{minor_desc[part]}};

  // Order the triangle as a_i, then a_i+1 or b_j+1, then b_j
  assign index_first = swap[part] ? minor_position : major_position;
  assign index_third = swap[part] ? major_position : minor_position;
  assign index_second = step_end ? major_last[part] :
                        major_step ? next_major : next_minor;

endmodule
