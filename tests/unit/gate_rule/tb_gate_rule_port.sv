// Gate rule checker on an enable that a port moves between clock edges.
`timescale 1ns/1ps

module tb_gate_rule_port;

  import fbc_tb_pkg::*;

  localparam real CLK_HALF = 6.1;
  localparam int  CHANGES  = 6;

  logic clk;
  logic reset_n;
  logic flop = 1'b0;
  logic port;
  logic flop_enable;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  always_ff @(posedge clk)
    flop <= ~flop;

  assign flop_enable = flop | ~reset_n;

  // A register-driven enable, and one driven straight from a port.
  fbc_gate_rule #(.GATE("flop_gate"), .RESET("reset_n")) u_flop_rule (
    .clk     (clk),
    .enable  (flop_enable),
    .reset_n (reset_n)
  );

  fbc_gate_rule #(.GATE("port_gate"), .RESET("reset_n")) u_port_rule (
    .clk     (clk),
    .enable  (port),
    .reset_n (reset_n)
  );

  task automatic move_port(input int count);
    repeat (count) begin
      @(posedge clk);
      #3.0;
      port = ~port;
    end
    repeat (2) @(posedge clk);
  endtask

  int allowed;
  int reported;

  initial begin
    errors      = 0;
    first_error = "";
    port        = 1'b0;
    reset_n     = 1'b1;

    // RESET BETWEEN EDGES
    // The port moves while the reset is low, the reset falls between edges
    // in the step where both enables move, and it is released on an edge.
    #1;
    reset_n = 1'b0;
    move_port(2);
    @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge clk);
    @(negedge flop);
    #4.0;
    reset_n = 1'b0;
    port    = ~port;
    repeat (2) @(posedge clk);
    reset_n <= 1'b1;
    repeat (4) @(posedge clk);
    allowed = errors;

    // PORT BETWEEN EDGES
    move_port(CHANGES);
    reported = errors - allowed;

    if (allowed == 0 && reported == CHANGES) begin
      $display("PASS tb_gate_rule_port: %0d of %0d port moves between edges reported, none of the others", reported,
               CHANGES);
    end else begin
      $display("FAIL tb_gate_rule_port: %0d errors on allowed moves, %0d of %0d port moves reported", allowed,
               reported, CHANGES);
    end
    $finish;
  end

endmodule
