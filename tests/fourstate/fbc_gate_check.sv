// Checker bound into every clock gate that reports an unknown enable or gated clock.
module fbc_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  string gate;

  initial begin
    gate = $sformatf("%m");
    for (int index = gate.len() - 1; index > 0; index--) begin
      if (gate[index] == ".") begin
        gate = gate.substr(0, index - 1);
        break;
      end
    end
    fbc_fourstate_tb.add_gate(gate);
  end

  // The enable is sampled at both edges of the gate's clock, and the gated
  // clock at every change, once both resets have been released.
  always @(posedge clk or negedge clk) begin
    if (fbc_fourstate_tb.released) begin
      if ($isunknown(enable)) fbc_fourstate_tb.report_unknown({gate, ".enable"});
      if ($isunknown(gated_clk)) fbc_fourstate_tb.report_unknown({gate, ".gated_clk"});
    end
  end

  always @(gated_clk) begin
    if (fbc_fourstate_tb.released && $isunknown(gated_clk)) fbc_fourstate_tb.report_unknown({gate, ".gated_clk"});
  end

endmodule
