// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // Sample the pin as data, so every register behind stays on a synchronous reset
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign rst = ~sync_n;

endmodule
