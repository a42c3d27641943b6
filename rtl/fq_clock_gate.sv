// Clock gate with a latched enable, replaced by the kit's ICG cell in synthesis.
module fq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk)
      latched = enable | scan_en;
  end

  assign gated_clk = clk & latched;

endmodule
