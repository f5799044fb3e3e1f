// Batch port skid buffer
module batch_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // The beat in out_data left in the previous cycle
  output logic             took,
  output logic             stall
);

  // Slices of at most 64 bits, one gate each
  localparam int SLICES = (WIDTH + 63) / 64;
  localparam int SLICE = (WIDTH + SLICES - 1) / SLICES;

  logic [WIDTH-1:0] skid;
  logic             skid_valid;
  logic             load;
  logic             skid_load;

  // Keep out_ready on the register controls only
  assign in_ready = !skid_valid;
  assign load = !out_valid || out_ready;
  assign skid_load = !skid_valid && in_valid && !load;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      took <= 1'b0;
      stall <= 1'b0;
    end else begin
      took <= out_valid && out_ready;
      stall <= out_valid && !out_ready;
      if (load) begin
        out_valid <= skid_valid || in_valid;
      end
      if (skid_valid) begin
        skid_valid <= !out_ready;
      end else if (in_valid && !load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Gate the port and skid slices
  for (genvar g = 0; g < SLICES; g++) begin : g_slice
    localparam int LOW = g * SLICE;
    localparam int SIZE = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic out_clk;
    logic skid_clk;

    // Keep the reset on the port register, which drives the block's outputs
    clock_gate u_out_gate (
      .clk     (clk),
      .en      (load | rst),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    clock_gate u_skid_gate (
      .clk     (clk),
      .en      (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      if (rst) begin
        out_data[LOW +: SIZE] <= '0;
      end else begin
        out_data[LOW +: SIZE] <= skid_valid ? skid[LOW +: SIZE] : in_data[LOW +: SIZE];
      end
    end

    always_ff @(posedge skid_clk) begin
      skid[LOW +: SIZE] <= in_data[LOW +: SIZE];
    end
  end

endmodule
