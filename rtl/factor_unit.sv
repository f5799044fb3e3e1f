// Factor unit
module factor_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fr_valid,
  output logic         fr_ready,
  input  logic [255:0] fr_data,
  input  logic [7:0]   fr_tag,
  input  logic [6:0]   cfg_max_factor,
  output logic         pd_valid,
  input  logic         pd_ready,
  output logic [7:0]   pd_tag,
  output logic [31:0]  pd_handle,
  output logic [1:0]   pd_domain,
  output logic         pd_cull,
  output logic [41:0]  pd_n,
  output logic [143:0] pd_l,
  output logic [143:0] pd_sa,
  output logic [143:0] pd_sb,
  output logic [21:0]  pd_third,
  output logic [1:0]   pd_third_rem
);

  localparam int FACTORS = 6;
  localparam int LAST_STEP = 5;

  localparam logic [1:0] TRIANGLE = 2'd0;
  localparam logic [1:0] QUAD = 2'd1;
  localparam logic [1:0] ISOLINE = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  localparam logic [1:0] INTEGER = 2'd0;
  localparam logic [1:0] POW2 = 2'd1;
  localparam logic [1:0] FRAC_ODD = 2'd2;
  localparam logic [1:0] FRAC_EVEN = 2'd3;

  // Split the record
  logic [1:0]  fr_domain;
  logic [1:0]  fr_mode;
  logic [31:0] fr_handle;

  assign fr_domain = fr_data[193:192];
  assign fr_mode = fr_data[195:194];
  assign fr_handle = fr_data[255:224];

  // Find the clamp range of the mode
  logic [6:0] max_factor;
  logic [6:0] pow2_high;
  logic [6:0] mode_high;
  logic       mode_low_two;

  // Treat 0 as 1 and anything above 64 as 64
  assign max_factor = (cfg_max_factor == 7'd0) ? 7'd1 :
                      (cfg_max_factor > 7'd64) ? 7'd64 : cfg_max_factor;

  // Round the limit down to a power of two
  always_comb begin
    pow2_high = 7'd1;
    for (int b = 1; b < 7; b++) begin
      if (max_factor[b]) pow2_high = 7'(1 << b);
    end
  end

  // Select the mode's bounds
  always_comb begin
    mode_low_two = 1'b0;
    case (fr_mode)
      POW2:      mode_high = pow2_high;
      FRAC_ODD:  mode_high = (max_factor > 7'd63) ? 7'd63 : max_factor;
      FRAC_EVEN: begin
        mode_high = (max_factor < 7'd2) ? 7'd2 : max_factor;
        mode_low_two = 1'b1;
      end
      default:   mode_high = max_factor;
    endcase
  end

  // Decode each factor to clamped fixed point
  logic [FACTORS-1:0][14:0] decode_fixed;
  logic [FACTORS-1:0]       decode_positive;
  logic                     decode_cull;

  for (genvar i = 0; i < FACTORS; i++) begin : g_decode
    logic       integer_range;
    logic       low_two;
    logic [6:0] high;

    // Keep the isoline density factor integer
    assign integer_range = (i == 0) && (fr_domain == ISOLINE);
    assign low_two = integer_range ? 1'b0 : mode_low_two;
    assign high = integer_range ? max_factor : mode_high;

    factor_decode u_decode (
      .value    (fr_data[32*i +: 32]),
      .low_two  (low_two),
      .high     (high),
      .fixed    (decode_fixed[i]),
      .positive (decode_positive[i])
    );
  end

  // Ignore the reserved bits and the inside factors' signs
  logic unused_bits;

  assign unused_bits = ^{fr_data[223:196], decode_positive[5:4]};

  // Cull on a used edge factor that is NaN or not above zero
  assign decode_cull = (fr_domain == RESERVED) || !decode_positive[0] || !decode_positive[1] ||
                       (!decode_positive[2] && (fr_domain != ISOLINE)) ||
                       (!decode_positive[3] && (fr_domain == QUAD));

  // Hold the decoded record
  logic                     decoded_valid;
  logic [FACTORS-1:0][14:0] decoded_fixed;
  logic [7:0]               decoded_tag;
  logic [31:0]              decoded_handle;
  logic [1:0]               decoded_domain;
  logic [1:0]               decoded_mode;
  logic                     decoded_cull;

  logic divide_load;

  // Accept a record whenever the held one moves on
  assign fr_ready = !decoded_valid || divide_load;

  logic decode_load;

  assign decode_load = fr_valid && fr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
      decoded_tag <= '0;
      decoded_domain <= '0;
      decoded_mode <= '0;
      decoded_cull <= 1'b0;
    end else if (decode_load) begin
      decoded_valid <= 1'b1;
      decoded_tag <= fr_tag;
      decoded_domain <= fr_domain;
      decoded_mode <= fr_mode;
      decoded_cull <= decode_cull;
    end else if (divide_load) begin
      decoded_valid <= 1'b0;
    end
  end

  // Gate the decoded factors, three per slice, and the handle
  logic decoded_handle_clk;

  for (genvar k = 0; k < 2; k++) begin : g_decoded_slice
    logic decoded_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (decode_load),
      .scan_en (scan_en),
      .gclk    (decoded_clk)
    );

    always_ff @(posedge decoded_clk) begin
      decoded_fixed[3*k +: 3] <= decode_fixed[3*k +: 3];
    end
  end

  clock_gate u_decoded_handle_gate (
    .clk     (clk),
    .en      (decode_load),
    .scan_en (scan_en),
    .gclk    (decoded_handle_clk)
  );

  always_ff @(posedge decoded_handle_clk) begin
    decoded_handle <= fr_handle;
  end

  // Count segments and divisors
  logic [FACTORS-1:0]       single;
  logic [FACTORS-1:0]       bump;
  logic [FACTORS-1:0][6:0]  count_segments;
  logic [FACTORS-1:0][14:0] count_divisor;
  logic [FACTORS-1:0][15:0] count_divisor3;

  // Find single-segment factors, exactly 1.0 after the clamp
  for (genvar i = 0; i < FACTORS; i++) begin : g_single
    assign single[i] = decoded_fixed[i] == 15'd256;
  end

  // Bump a single-segment inside factor to two when the patch has a larger factor
  always_comb begin
    bump = '0;
    if (decoded_domain == QUAD) begin
      bump[4] = single[4] && !(&{single[5], single[3:0]});
      bump[5] = single[5] && !(&single[4:0]);
    end else if (decoded_domain == TRIANGLE) begin
      bump[4] = single[4] && !(&single[2:0]);
    end
  end

  // Count each factor in its own mode
  for (genvar i = 0; i < FACTORS; i++) begin : g_count
    logic [1:0] mode;

    assign mode = ((i == 0) && (decoded_domain == ISOLINE)) ? INTEGER : decoded_mode;

    segment_count u_count (
      .mode     (mode),
      .bump     (bump[i]),
      .fixed    (decoded_fixed[i]),
      .segments (count_segments[i]),
      .divisor  (count_divisor[i]),
      .divisor3 (count_divisor3[i])
    );
  end

  // Divide in six cycles of four quotient bits
  logic                     divide_valid;
  logic [2:0]               divide_step;
  logic [7:0]               divide_tag;
  logic [31:0]              divide_handle;
  logic [1:0]               divide_domain;
  logic                     divide_cull;

  logic                     finishing;
  logic                     output_free;
  logic                     divide_last;
  logic                     divide_done;
  logic                     divide_advance;

  logic [FACTORS-1:0][23:0] divide_quotient;
  logic [FACTORS-1:0][20:0] divide_partial;
  logic [FACTORS-1:0][6:0]  divide_segments;

  // Hand a result over only to an empty output stage, so that no enable here waits on pd_ready
  assign output_free = !pd_valid && !finishing;
  assign divide_last = divide_valid && (divide_step == 3'(LAST_STEP));
  assign divide_done = divide_last && output_free;
  assign divide_advance = divide_valid && (!divide_last || output_free);
  assign divide_load = decoded_valid && (!divide_valid || divide_done);

  for (genvar i = 0; i < FACTORS; i++) begin : g_divide
    step_divider u_divider (
      .clk           (clk),
      .scan_en       (scan_en),
      .load          (divide_load),
      .advance       (divide_advance),
      .divisor       (count_divisor[i]),
      .divisor3      (count_divisor3[i]),
      .segments      (count_segments[i]),
      .quotient_next (divide_quotient[i]),
      .partial_next  (divide_partial[i]),
      .segments_held (divide_segments[i])
    );
  end

  // Track the patch being divided
  always_ff @(posedge clk) begin
    if (rst) begin
      divide_valid <= 1'b0;
      divide_step <= '0;
      divide_tag <= '0;
      divide_domain <= '0;
      divide_cull <= 1'b0;
    end else if (divide_load) begin
      divide_valid <= 1'b1;
      divide_step <= '0;
      divide_tag <= decoded_tag;
      divide_domain <= decoded_domain;
      divide_cull <= decoded_cull;
    end else if (divide_done) begin
      divide_valid <= 1'b0;
    end else if (divide_advance) begin
      divide_step <= divide_step + 3'd1;
    end
  end

  // Gate the handle
  logic divide_handle_clk;

  clock_gate u_divide_handle_gate (
    .clk     (clk),
    .en      (divide_load),
    .scan_en (scan_en),
    .gclk    (divide_handle_clk)
  );

  always_ff @(posedge divide_handle_clk) begin
    divide_handle <= decoded_handle;
  end

  // Divide the first inside factor's full step by three
  // The division follows the divider a nibble behind, so that the planner receives the third with
  // the descriptor and can start a triangle's inner rings at once.
  function automatic logic [5:0] third_of_nibble(input logic [1:0] rem, input logic [3:0] nibble);
    logic [1:0] r;
    logic [2:0] t;
    logic [3:0] q;
    r = rem;
    for (int b = 3; b >= 0; b--) begin
      t = {r, nibble[b]};
      q[b] = t >= 3'd3;
      r = q[b] ? 2'(t - 3'd3) : t[1:0];
    end
    third_of_nibble = {q, r};
  endfunction

  logic [13:0] third_partial;
  logic [1:0]  third_partial_rem;
  logic [3:0]  third_next;
  logic [1:0]  third_next_rem;
  logic        third_clk;

  // Take the nibble of the last step from the divider's quotient register
  assign {third_next, third_next_rem} = third_of_nibble(third_partial_rem, divide_quotient[4][7:4]);

  clock_gate u_third_gate (
    .clk     (clk),
    .en      (divide_load || divide_advance),
    .scan_en (scan_en),
    .gclk    (third_clk)
  );

  always_ff @(posedge third_clk) begin
    if (divide_load) begin
      third_partial_rem <= 2'd0;
    end else begin
      third_partial <= {third_partial[9:0], third_next};
      third_partial_rem <= third_next_rem;
    end
  end

  // Finish the short steps from the partial product
  logic [FACTORS-1:0][23:0] short_a;
  logic [FACTORS-1:0][23:0] short_b;

  for (genvar i = 0; i < FACTORS; i++) begin : g_short
    short_steps u_short (
      .partial  (pd_sa[24*i +: 21]),
      .segments (pd_n[7*i +: 7]),
      .nibble   (pd_l[24*i +: 4]),
      .short_a  (short_a[i]),
      .short_b  (short_b[i])
    );
  end

  // The short steps finish in place: a result first parks its partial product in pd_sa,
  // and the next cycle overwrites it with the short steps. This frees the divider a cycle
  // early without a second set of result registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      pd_valid <= 1'b0;
      finishing <= 1'b0;
      pd_tag <= '0;
      pd_domain <= '0;
      pd_cull <= 1'b0;
    end else if (divide_done) begin
      finishing <= 1'b1;
      pd_tag <= divide_tag;
      pd_domain <= divide_domain;
      pd_cull <= divide_cull;
    end else if (finishing) begin
      finishing <= 1'b0;
      pd_valid <= 1'b1;
    end else if (pd_valid && pd_ready) begin
      pd_valid <= 1'b0;
    end
  end

  // Gate the segment counts and the handle
  logic pd_n_clk;
  logic pd_handle_clk;

  clock_gate u_pd_n_gate (
    .clk     (clk),
    .en      (divide_done),
    .scan_en (scan_en),
    .gclk    (pd_n_clk)
  );

  clock_gate u_pd_handle_gate (
    .clk     (clk),
    .en      (divide_done),
    .scan_en (scan_en),
    .gclk    (pd_handle_clk)
  );

  always_ff @(posedge pd_n_clk) begin
    pd_n <= divide_segments;
  end

  always_ff @(posedge pd_handle_clk) begin
    pd_handle <= divide_handle;
  end

  // Gate the steps, two factors per slice
  logic pd_sa_load;

  assign pd_sa_load = divide_done || finishing;

  for (genvar k = 0; k < 3; k++) begin : g_pd_slice
    logic pd_l_clk;
    logic pd_sa_clk;
    logic pd_sb_clk;

    clock_gate u_pd_l_gate (
      .clk     (clk),
      .en      (divide_done),
      .scan_en (scan_en),
      .gclk    (pd_l_clk)
    );

    clock_gate u_pd_sa_gate (
      .clk     (clk),
      .en      (pd_sa_load),
      .scan_en (scan_en),
      .gclk    (pd_sa_clk)
    );

    clock_gate u_pd_sb_gate (
      .clk     (clk),
      .en      (finishing),
      .scan_en (scan_en),
      .gclk    (pd_sb_clk)
    );

    always_ff @(posedge pd_l_clk) begin
      pd_l[48*k +: 48] <= {divide_quotient[2*k + 1], divide_quotient[2*k]};
    end

    always_ff @(posedge pd_sa_clk) begin
      for (int i = 2*k; i < 2*k + 2; i++) begin
        pd_sa[24*i +: 24] <= divide_done ? {3'd0, divide_partial[i]} : short_a[i];
      end
    end

    always_ff @(posedge pd_sb_clk) begin
      pd_sb[48*k +: 48] <= {short_b[2*k + 1], short_b[2*k]};
    end
  end

  // Hand the third over with the steps, its last nibble in the finishing cycle.
  // Its two top bits are left out, as no full step is above ONE.
  logic pd_third_clk;

  clock_gate u_pd_third_gate (
    .clk     (clk),
    .en      (pd_sa_load),
    .scan_en (scan_en),
    .gclk    (pd_third_clk)
  );

  always_ff @(posedge pd_third_clk) begin
    if (divide_done) begin
      pd_third[21:4] <= {third_partial, third_next};
      pd_third_rem <= third_next_rem;
    end else begin
      {pd_third[3:0], pd_third_rem} <= third_of_nibble(pd_third_rem, pd_l[4*24 +: 4]);
    end
  end

endmodule
