// Rate-control unit bench against hand-computed step sequences and a behavioural model.
module tb_rc;
  import fbc_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [14:0][12:0] cfg_thr;
  logic [14:0][2:0]  cfg_step;
  logic [12:0]       cfg_rc_init;
  logic              line_start = 1'b0;
  logic              group_done = 1'b0;
  logic [6:0]        group_bits = '0;
  logic              step_valid;
  logic [2:0]        step;

  int errors = 0;
  int got_count = 0;
  logic clear_count = 1'b0;
  logic [2:0] got [0:159];
  logic [2:0] expected [0:159];
  logic [6:0] bits [0:159];

  fbc_rc u_rc (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (clear_count) begin
      got_count = 0;
    end else if (step_valid) begin
      got[got_count] = step;
      got_count      = got_count + 1;
    end
  end

  // DEFAULT TABLE
  task automatic load_default();
    int t [15] = '{5632, 5888, 6144, 6400, 6528, 6656, 6784, 6912, 7040, 7168, 7296, 7424, 7680, 7936, 8191};
    int s [15] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6};
    for (int k = 0; k < 15; k++) begin
      cfg_thr[k]  = 13'(t[k]);
      cfg_step[k] = 3'(s[k]);
    end
  endtask

  function automatic logic [2:0] lookup(input int f);
    for (int k = 0; k < 14; k++) begin
      if (f < int'(cfg_thr[k])) return cfg_step[k];
    end
    return cfg_step[14];
  endfunction

  // REFERENCE
  task automatic reference();
    int f = int'(cfg_rc_init);
    int left = 3840;
    logic [2:0] candidate;
    expected[0] = lookup(f);
    expected[1] = expected[0];
    for (int j = 0; j < 158; j++) begin
      f = f + int'(bits[j]) - 24;
      if (f < 0) f = 0;
      if (f > 8191) f = 8191;
      left = left - int'(bits[j]);
      candidate = lookup(f);
      if (left < int'(group_max_bits(expected[j+1])) + int'(group_max_bits(candidate)) + 20 * (157 - j)) begin
        expected[j+2] = 3'd7;
      end else begin
        expected[j+2] = candidate;
      end
    end
  endtask

  // ONE SLICE LINE
  // Sizes 1 makes each group as large as its own step allows, as the guard
  // case needs, sizes 2 makes every group empty, and 0 draws them from the seed.
  task automatic run_line(input string name, input int spacing, input int sizes, input int seed);
    int s = seed;
    clear_count = 1'b1;
    @(negedge clk);
    clear_count = 1'b0;
    line_start = 1'b1;
    @(negedge clk);
    line_start = 1'b0;
    repeat (2) @(negedge clk);
    for (int j = 0; j < 160; j++) begin
      while (got_count <= j) @(negedge clk);
      if (sizes == 1) begin
        bits[j] = group_max_bits(got[j]);
      end else if (sizes == 2) begin
        bits[j] = 7'd0;
      end else begin
        s = s * 1103515245 + 12345;
        bits[j] = 7'((s >>> 16) & 32'h7fff) % (group_max_bits(got[j]) + 7'd1);
      end
      group_bits = bits[j];
      group_done = 1'b1;
      @(negedge clk);
      group_done = 1'b0;
      group_bits = '0;
      repeat (spacing - 1) @(negedge clk);
    end
    repeat (4) @(negedge clk);
    reference();
    $display("%s: %0d steps, first %0d %0d, last %0d", name, got_count, got[0], got[2], got[159]);
    if (got_count != 160) begin
      $display("FAIL %s: %0d steps emitted", name, got_count);
      errors++;
    end
    for (int j = 0; j < 160; j++) begin
      if (got[j] !== expected[j]) begin
        $display("FAIL %s: group %0d step %0d expected %0d", name, j, got[j], expected[j]);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    load_default();
    cfg_rc_init = 13'd6656;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // hand case 1: default table, init 6656 gives step 3, sizes of 24 hold it
    run_line("init_6656", 3, 0, 1);
    if (got[0] !== 3'd3 || got[1] !== 3'd3) begin
      $display("FAIL init_6656: first steps %0d %0d", got[0], got[1]);
      errors++;
    end

    // hand case 2: every step 0 and groups at their largest size; the guard
    // must force step 7 from group 8 on (j = 6: 3189 bits left < 3206)
    for (int k = 0; k < 15; k++) begin
      cfg_thr[k]  = 13'd8191;
      cfg_step[k] = 3'd0;
    end
    cfg_rc_init = 13'd8191;
    run_line("guard_step0", 3, 1, 0);
    for (int j = 0; j < 160; j++) begin
      if (got[j] !== ((j < 8) ? 3'd0 : 3'd7)) begin
        $display("FAIL guard_step0: group %0d step %0d", j, got[j]);
        errors++;
        break;
      end
    end

    // hand case 3: fullness saturates at 0 with a zero init and empty groups
    load_default();
    cfg_rc_init = 13'd0;
    run_line("floor_zero", 2, 2, 0);
    for (int j = 0; j < 160; j++) begin
      if (got[j] !== 3'd0) begin
        $display("FAIL floor_zero: group %0d step %0d", j, got[j]);
        errors++;
        break;
      end
    end

    // hand case 4: fullness saturates at 8191; the top range's step 6 holds
    // until the guard forces 7
    cfg_rc_init = 13'd8191;
    run_line("ceiling", 2, 1, 0);
    if (got[0] !== 3'd6 || got[2] !== 3'd6) begin
      $display("FAIL ceiling: steps %0d %0d", got[0], got[2]);
      errors++;
    end

    // random sizes at both spacings
    for (int r = 0; r < 20; r++) begin
      cfg_rc_init = 13'(5500 + r * 97);
      run_line($sformatf("random_%0d", r), 2 + (r % 2), 0, r * 31 + 5);
    end

    if (errors == 0) $display("PASS tb_rc");
    else $display("FAIL tb_rc: %0d errors", errors);
    $finish;
  end

endmodule
