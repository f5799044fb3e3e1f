// Clock gate model for formal

module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latched;

  // Open the enable latch while the clock is low, as the cell does
  always_latch begin
    if (!clk) enable_latched = en | scan_en;
  end

  assign gclk = clk & enable_latched;

endmodule
