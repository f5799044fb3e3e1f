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

  logic [WIDTH-1:0] skid;
  logic             skid_valid;
  logic             load;

  // Keep out_ready on the register controls only
  assign in_ready = !skid_valid;
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid <= '0;
      took <= 1'b0;
      stall <= 1'b0;
    end else begin
      took <= out_valid && out_ready;
      stall <= out_valid && !out_ready;
      if (load) begin
        out_valid <= skid_valid || in_valid;
        out_data <= skid_valid ? skid : in_data;
      end
      if (skid_valid) begin
        skid_valid <= !out_ready;
      end else if (in_valid && !load) begin
        skid_valid <= 1'b1;
        skid <= in_data;
      end
    end
  end

endmodule
