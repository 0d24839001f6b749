// Rate control of the ECO revision checked against the first patch's compare.
module flag_miter
  import fbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [14:0][12:0] cfg_thr,
  input  logic [14:0][2:0]  cfg_step,
  input  logic [12:0]       cfg_rc_init,
  input  logic              line_start,
  input  logic              group_done,
  input  logic [6:0]        group_bits
);

  logic       first_valid;
  logic [2:0] first_step;
  logic       final_valid;
  logic [2:0] final_step;
  logic       start = 1'b1;   // first cycle of the trace

  fbc_rc_first u_first (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_thr     (cfg_thr),
    .cfg_step    (cfg_step),
    .cfg_rc_init (cfg_rc_init),
    .line_start  (line_start),
    .group_done  (group_done),
    .group_bits  (group_bits),
    .step_valid  (first_valid),
    .step        (first_step)
  );

  fbc_rc u_final (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_thr     (cfg_thr),
    .cfg_step    (cfg_step),
    .cfg_rc_init (cfg_rc_init),
    .line_start  (line_start),
    .group_done  (group_done),
    .group_bits  (group_bits),
    .step_valid  (final_valid),
    .step        (final_step)
  );

  // RESET AT THE START
  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
  end

  // OUTPUTS AND STATE
  // The outputs alone are not inductive at this depth, so the state registers
  // are compared too and the flag is tied to the fullness it was loaded with.
  always_comb begin
    if (!start) begin
      assert (final_valid == first_valid);
      assert (final_step == first_step);
      assert (u_final.fullness == u_first.fullness);
      assert (u_final.bits_left == u_first.bits_left);
      assert (u_final.reserve == u_first.reserve);
      assert (u_final.group_count == u_first.group_count);
      assert (u_final.choose_pending == u_first.choose_pending);
      assert (u_final.below_q == u_first.below_q);
      assert (u_final.margin_q == u_first.margin_q);
      assert (u_final.repeat_step == u_first.repeat_step);
      assert (u_final.high_q == (u_final.fullness > 13'd7168));
    end
  end

endmodule
