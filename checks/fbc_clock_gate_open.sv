// Clock gate that passes the clock whatever its enable, for the gating comparison.
module fbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
