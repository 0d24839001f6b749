`timescale 1ps/1ps
package fbc_gate_rule_pkg;

  localparam int GATES = 51;

  int bound;

endpackage

module fbc_gate_rule #(
  parameter string GATE  = "u_gate",
  parameter string RESET = "rst_n"
) (
  input logic clk,
  input logic enable,
  input logic reset_n
);

  string scope;
  string gate;
  time   step;
  logic  enable_now;
  logic  enable_settled;
  logic  reset_now;
  bit    rose;
  bit    armed;

  initial begin
    scope = $sformatf("%m");
    for (int index = scope.len() - 1; index > 0; index--) begin
      if (scope[index] == ".") begin
        scope = scope.substr(0, index - 1);
        break;
      end
    end
    gate = {scope, ".", GATE};
    fbc_gate_rule_pkg::bound++;
    step = 0;
    rose = 0;
    armed = 0;
  end

  // STEP CLOSE
  // A time step is judged at the first event of a later one, when every
  // change of that step has settled, so a reset that falls in the same step
  // as the enable counts whatever the order of the two events was.
  function automatic void close_step();
    if ($time == step)
      return;
    if (armed && step != 0 && !rose && reset_now === 1'b1 && enable_now !== enable_settled)
      fbc_tb_pkg::fail($sformatf("gate rule: enable of %s went %b to %b at %0d ps, no rising edge of its clock in that step, %s.%s is %b",
                                 gate, enable_settled, enable_now, step, scope, RESET, reset_now));
    enable_settled = enable_now;
    if (reset_now === 1'b0)
      armed = 1;
    step = $time;
    rose = 0;
  endfunction

  always @(enable) begin
    close_step();
    enable_now = enable;
  end

  always @(reset_n) begin
    close_step();
    reset_now = reset_n;
  end

  always @(posedge clk) begin
    close_step();
    rose = 1;
  end

  always @(negedge clk)
    close_step();

endmodule

module fbc_gate_rule_count;

  initial begin
    #1;
    $display("gate rule: %0d clock gates bound", fbc_gate_rule_pkg::bound);
    if (fbc_gate_rule_pkg::bound != fbc_gate_rule_pkg::GATES)
      fbc_tb_pkg::fail($sformatf("gate rule: %0d clock gates bound, expected %0d", fbc_gate_rule_pkg::bound,
                                 fbc_gate_rule_pkg::GATES));
  end

endmodule

// GATES AND THEIR RESETS
// The register file is bound for the count, so that a netlist, which has no
// such module, runs without the check.
bind fbc_regs fbc_gate_rule_count u_gate_rule_count ();

bind fbc_regs_bank fbc_gate_rule #(.GATE("u_gate")) u_gate_rule (
  .clk (clk), .enable (u_gate.enable), .reset_n (rst_n));

bind fbc_sram_512x32 fbc_gate_rule #(.GATE("u_write_gate")) u_write_rule (
  .clk (clk), .enable (u_write_gate.enable), .reset_n (rst_n));
bind fbc_sram_512x32 fbc_gate_rule #(.GATE("u_read_gate")) u_read_rule (
  .clk (clk), .enable (u_read_gate.enable), .reset_n (rst_n));
bind fbc_sram_512x32 fbc_gate_rule #(.GATE("u_capture_gate")) u_capture_rule (
  .clk (clk), .enable (u_capture_gate.enable), .reset_n (rst_n));

bind fbc_sram_256x32 fbc_gate_rule #(.GATE("u_write_gate")) u_write_rule (
  .clk (clk), .enable (u_write_gate.enable), .reset_n (rst_n));
bind fbc_sram_256x32 fbc_gate_rule #(.GATE("u_read_gate")) u_read_rule (
  .clk (clk), .enable (u_read_gate.enable), .reset_n (rst_n));
bind fbc_sram_256x32 fbc_gate_rule #(.GATE("u_capture_gate")) u_capture_rule (
  .clk (clk), .enable (u_capture_gate.enable), .reset_n (rst_n));

bind fbc_enc fbc_gate_rule #(.GATE("u_config_gate")) u_config_rule (
  .clk (clk), .enable (u_config_gate.enable), .reset_n (rst_n));
bind fbc_enc fbc_gate_rule #(.GATE("u_pipe_gate")) u_pipe_rule (
  .clk (clk), .enable (u_pipe_gate.enable), .reset_n (rst_n));
bind fbc_fm_wr fbc_gate_rule #(.GATE("u_gate")) u_gate_rule (
  .clk (clk), .enable (u_gate.enable), .reset_n (rst_n));
bind fbc_dec fbc_gate_rule #(.GATE("u_pipe_gate")) u_pipe_rule (
  .clk (clk), .enable (u_pipe_gate.enable), .reset_n (rst_n));
bind fbc_dec_header fbc_gate_rule #(.GATE("u_gate")) u_gate_rule (
  .clk (clk), .enable (u_gate.enable), .reset_n (rst_n));
bind fbc_fm_rd fbc_gate_rule #(.GATE("u_gate")) u_gate_rule (
  .clk (clk), .enable (u_gate.enable), .reset_n (rst_n));
