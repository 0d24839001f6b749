// Rate control of one slice line, choosing each group's step two groups ahead.
module fbc_rc
  import fbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [14:0][12:0] cfg_thr,
  input  logic [14:0][2:0]  cfg_step,
  input  logic [12:0]       cfg_rc_init,
  input  logic              line_start,
  input  logic              group_done,
  input  logic [6:0]        group_bits,
  output logic              step_valid,
  output logic [2:0]        step
);

  logic [12:0]        fullness;
  logic [11:0]        bits_left;
  logic [11:0]        reserve;        // top-step bits of every group after the next
  logic [7:0]         group_count;
  logic               choose_pending;
  logic [13:0]        below_q;
  logic signed [13:0] margin_q;
  logic               repeat_step;

  logic signed [14:0] fullness_sum;
  logic [12:0]        fullness_next;
  logic [11:0]        bits_left_next;
  logic signed [13:0] margin;
  logic [13:0]        below;
  logic [13:0]        below_init;
  logic [2:0]         init_step;
  logic [2:0]         candidate;
  logic               guard;

  // TABLE LOOKUP
  function automatic logic [2:0] table_step(input logic [13:0] below_vector,
                                            input logic [14:0][2:0] steps);
    table_step = steps[14];
    for (int k = 13; k >= 0; k--) begin
      if (below_vector[k]) begin
        table_step = steps[k];
      end
    end
  endfunction

  // T1 FULLNESS AND COMPARES
  assign fullness_sum   = $signed({2'b00, fullness}) + $signed({8'd0, group_bits}) - 15'sd24;
  assign fullness_next  = fullness_sum < 0                     ? 13'd0 :
                          fullness_sum > 15'(FULLNESS_MAX)     ? 13'(FULLNESS_MAX) :
                                                                 fullness_sum[12:0];
  assign bits_left_next = bits_left - {5'd0, group_bits};
  assign margin         = $signed({2'b00, bits_left_next}) - $signed({7'd0, group_max_bits(step)})
                          - $signed({2'b00, reserve});

  // The starting step has compares of its own so that the fullness update is
  // never in series with the step register at a line start.
  always_comb begin
    for (int k = 0; k < 14; k++) begin
      below[k]      = fullness_next < cfg_thr[k];
      below_init[k] = cfg_rc_init < cfg_thr[k];
    end
  end

  assign init_step = table_step(below_init, cfg_step);

  // T2 GUARD
  assign candidate = table_step(below_q, cfg_step);
  assign guard     = margin_q < $signed({7'd0, group_max_bits(candidate)});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fullness       <= '0;
      bits_left      <= '0;
      reserve        <= '0;
      group_count    <= '0;
      choose_pending <= 1'b0;
      below_q        <= '0;
      margin_q       <= '0;
      repeat_step    <= 1'b0;
      step_valid     <= 1'b0;
      step           <= '0;
    end else begin
      if (line_start) begin
        fullness       <= cfg_rc_init;
        bits_left      <= 12'(SLOT_BITS);
        reserve        <= 12'(TOP_GROUP_BITS * (SLICE_GROUPS - 3));
        group_count    <= '0;
        choose_pending <= 1'b0;
        repeat_step    <= 1'b1;
        step_valid     <= 1'b1;
        step           <= init_step;
      end else begin
        repeat_step <= 1'b0;
        if (group_done) begin
          fullness       <= fullness_next;
          bits_left      <= bits_left_next;
          reserve        <= reserve - 12'(TOP_GROUP_BITS);
          group_count    <= group_count + 8'd1;
          choose_pending <= group_count < 8'(SLICE_GROUPS - 2);
          below_q        <= below;
          margin_q       <= margin;
        end else begin
          choose_pending <= 1'b0;
        end
        if (choose_pending) begin
          step_valid <= 1'b1;
          step       <= guard ? 3'(TOP_STEP) : candidate;
        end else begin
          step_valid <= repeat_step;
        end
      end
    end
  end

endmodule
