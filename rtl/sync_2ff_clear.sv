// Two-flop synchronizer with asynchronous clear
module sync_2ff_clear #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         clear_n,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] meta;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= '0;
      q <= '0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
