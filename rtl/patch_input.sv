// Patch input skid buffer
module patch_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         accept_en,
  input  logic         hs_valid,
  output logic         hs_ready,
  input  logic [255:0] hs_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  output logic         rec_accepted,
  input  logic         rec_retired,
  output logic         input_idle
);

  localparam int DEPTH = tess_pkg::STORE_DEPTH;

  logic         main_valid;
  logic [255:0] main_data;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         take_in;
  logic         take_out;
  logic         main_open;
  logic         main_load;
  logic         spare_load;
  logic         main_valid_next;
  logic         spare_valid_next;
  logic [8:0]   held;
  logic [8:0]   held_next;
  logic         held_full;
  logic         retired;

  assign take_in = hs_valid & hs_ready;
  assign take_out = main_valid & rec_ready;
  assign main_open = ~main_valid | take_out;

  // Refill the main entry from the spare entry first, to keep order
  assign main_load = main_open & (spare_valid | take_in);
  assign spare_load = take_in & ~(main_open & ~spare_valid);

  assign main_valid_next = main_open ? (spare_valid | take_in) : 1'b1;
  assign spare_valid_next = main_open ? (spare_valid & take_in) : (spare_valid | take_in);

  // Count records from acceptance to retirement and close the port at the store's depth, so
  // that no tag is given again while its patch is in flight. Retirements count a cycle late,
  // which keeps the store's head logic off the port path.
  assign held_next = held + {8'd0, take_in} - {8'd0, retired};
  assign held_full = ~retired & ((held == 9'(DEPTH)) | ((held == 9'(DEPTH - 1)) & take_in));

  // Update the entry flags and the port
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      hs_ready <= 1'b0;
      rec_accepted <= 1'b0;
      held <= 9'd0;
      retired <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      hs_ready <= accept_en & ~(main_valid_next & spare_valid_next) & ~held_full;
      rec_accepted <= take_in;
      held <= held_next;
      retired <= rec_retired;
    end
  end

  // Gate the entries in 64-bit slices
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic main_clk;
    logic spare_clk;

    clock_gate u_main_gate (
      .clk     (clk),
      .en      (main_load),
      .scan_en (scan_en),
      .gclk    (main_clk)
    );

    clock_gate u_spare_gate (
      .clk     (clk),
      .en      (spare_load),
      .scan_en (scan_en),
      .gclk    (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data[64*k +: 64] <= spare_valid ? spare_data[64*k +: 64] : hs_data[64*k +: 64];
    end

    always_ff @(posedge spare_clk) begin
      spare_data[64*k +: 64] <= hs_data[64*k +: 64];
    end
  end

  assign rec_valid = main_valid;
  assign rec_data = main_data;
  assign input_idle = ~main_valid & ~spare_valid;

endmodule
