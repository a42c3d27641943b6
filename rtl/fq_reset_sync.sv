// Two-flop synchronizer for an asynchronous active-low reset.
module fq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic first;

  always_ff @(posedge clk) begin
    first <= rst_n;
    rst_n_sync <= first;
  end

endmodule
