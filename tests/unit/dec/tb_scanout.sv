// Frame-buffer flags of the scanout under draining, cut and marked frames.
`timescale 1ns/1ps
module tb_scanout;
  import fbc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        pix_out_line_start = 1'b0;
  logic [15:0] cfg_vblank_min = 16'd64;
  logic        cfg_dec_en = 1'b0;
  logic [1:0]  mark_pulse = '0;
  logic        enc_frame_start = 1'b0;
  logic        enc_frame_coded = 1'b0;
  logic        enc_frame_buf = 1'b0;
  logic        wr_frame_done = 1'b0;
  logic        wr_frame_buf = 1'b0;
  logic        disp_valid;
  logic        disp_buf;
  logic [1:0]  buf_busy;
  logic [2:0]  buf_state;
  logic        rd_start;
  logic        rd_buf;
  logic        dec_flush;
  logic        line_go;
  logic        dec_idle = 1'b0;
  logic        dec_bad = 1'b0;
  logic        line_ready = 1'b0;
  logic        line_zero = 1'b0;
  logic        line_done = 1'b0;
  logic [9:0]  frame_height = 10'd4;
  logic [15:0] status_set;

  fbc_scanout u_scanout (.*);

  int errors = 0;
  int checks = 0;

  // EVENTS
  // Each task drives one cycle from the falling edge, so the flags have
  // moved by the next falling edge.
  task automatic cycle(input bit start = 0, input bit coded = 0, input bit enc_buf = 0,
                       input bit done = 0, input bit done_buf = 0, input logic [1:0] mark = 2'b00);
    enc_frame_start = start;
    enc_frame_coded = coded;
    if (start || coded) enc_frame_buf = enc_buf;
    wr_frame_done = done;
    wr_frame_buf  = done_buf;
    mark_pulse    = mark;
    @(negedge clk);
    enc_frame_start = 1'b0;
    enc_frame_coded = 1'b0;
    wr_frame_done   = 1'b0;
    mark_pulse      = 2'b00;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic expect_flags(input string step, input logic [1:0] complete, input logic newest);
    checks++;
    if (u_scanout.complete !== complete || (complete != 2'b00 && u_scanout.newest !== newest)) begin
      $display("FAIL %s: complete %b newest %b, expected %b %b", step, u_scanout.complete,
               u_scanout.newest, complete, newest);
      errors++;
    end
  endtask

  task automatic expect_clear(input string step);
    checks++;
    if (u_scanout.waiting !== 2'b00) begin
      $display("FAIL %s: waiting %b left over", step, u_scanout.waiting);
      errors++;
    end
  endtask

  task automatic expect_busy(input string step, input logic [1:0] busy);
    checks++;
    if (buf_busy !== busy) begin
      $display("FAIL %s: busy %b, expected %b", step, buf_busy, busy);
      errors++;
    end
  endtask

  task automatic expect_choice(input string step, input logic buffer);
    checks++;
    if (!(rd_start && rd_buf == buffer)) begin
      $display("FAIL %s: rd_start %b rd_buf %b, expected buffer %0d", step, rd_start, rd_buf, buffer);
      errors++;
    end
  endtask

  // buffer chosen within count cycles, -1 for none
  task automatic watch_choice(input int count, output int chosen);
    chosen = -1;
    repeat (count) begin
      @(negedge clk);
      if (rd_start && chosen < 0) chosen = rd_buf;
    end
  endtask

  task automatic expect_watch(input string step, input int count, input int buffer);
    int chosen;
    watch_choice(count, chosen);
    checks++;
    if (chosen != buffer) begin
      $display("FAIL %s: chose %0d, expected %0d", step, chosen, buffer);
      errors++;
    end
  endtask

  task automatic reset_flags();
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(2);
  endtask

  initial begin
    idle(2);
    rst_n = 1'b1;
    idle(2);

    // SINGLE FRAME
    cycle(.start(1), .enc_buf(0));
    idle(3);
    cycle(.coded(1), .enc_buf(0));
    idle(5);
    expect_flags("single before done", 2'b00, 1'b0);
    cycle(.done(1), .done_buf(0));
    expect_flags("single done", 2'b01, 1'b0);
    expect_clear("single done");

    // DRAINING BUFFER
    // A coded frame makes its buffer busy from the coded pulse to its done.
    reset_flags();
    cycle(.start(1), .enc_buf(1));
    idle(2);
    expect_busy("draining, before coded", 2'b00);
    enc_frame_coded = 1'b1;
    enc_frame_buf   = 1'b1;
    #1;
    expect_busy("draining, coded pulse", 2'b10);
    @(negedge clk);
    enc_frame_coded = 1'b0;
    idle(3);
    expect_busy("draining", 2'b10);
    cycle(.done(1), .done_buf(1));
    expect_busy("draining, done", 2'b00);
    expect_flags("draining, done", 2'b10, 1'b1);
    expect_clear("draining");

    // frames in both buffers at once, each done on its own buffer
    reset_flags();
    cycle(.start(1), .enc_buf(0));
    cycle(.coded(1), .enc_buf(0));
    cycle(.start(1), .enc_buf(1));
    expect_busy("two in flight, first draining", 2'b01);
    cycle(.done(1), .done_buf(0));
    expect_flags("two in flight, first done", 2'b01, 1'b0);
    cycle(.coded(1), .enc_buf(1));
    expect_busy("two in flight, second draining", 2'b10);
    cycle(.done(1), .done_buf(1));
    expect_flags("two in flight, second done", 2'b11, 1'b1);
    expect_clear("two in flight");

    // CUT FRAMES
    // A cut frame is never coded and never done.
    reset_flags();
    cycle(.start(1), .enc_buf(1));
    idle(3);
    cycle(.start(1), .enc_buf(1));
    cycle(.coded(1), .enc_buf(1));
    cycle(.done(1), .done_buf(1));
    expect_flags("cut then complete", 2'b10, 1'b1);
    expect_clear("cut then complete");

    // MARKS
    reset_flags();
    cycle(.mark(2'b01));
    expect_flags("mark 0", 2'b01, 1'b0);
    cycle(.mark(2'b11));
    expect_flags("mark both, 1 newest", 2'b11, 1'b1);
    cycle(.mark(2'b01), .done(1), .done_buf(1));
    expect_flags("mark wins newest over done", 2'b11, 1'b0);
    cycle(.start(1), .enc_buf(1), .mark(2'b10));
    expect_flags("clear wins over mark", 2'b01, 1'b1);

    // MARK AFTER A START
    // A mark applies only to a buffer in which no frame has started since reset, so the idle
    // decoder never takes a buffer that the encoder is writing.
    reset_flags();
    cfg_dec_en = 1'b1;
    dec_idle   = 1'b1;
    cycle(.mark(2'b10));
    expect_flags("mark before any start", 2'b10, 1'b1);
    expect_watch("mark before any start", 4, 1);
    dec_idle = 1'b0;

    reset_flags();
    dec_idle = 1'b1;
    cycle(.start(1), .enc_buf(0));
    idle(3);
    cycle(.mark(2'b01));
    expect_flags("mark after a start", 2'b00, 1'b0);
    expect_watch("mark after a start", 8, -1);
    cycle(.coded(1), .enc_buf(0));
    idle(2);
    cycle(.mark(2'b01));
    expect_flags("mark while the started frame drains", 2'b00, 1'b0);
    expect_watch("mark while the started frame drains", 8, -1);
    cycle(.mark(2'b10));
    expect_flags("mark of the other buffer after a start", 2'b10, 1'b1);
    expect_watch("mark of the other buffer after a start", 4, 1);
    dec_idle = 1'b0;
    cycle(.done(1), .done_buf(0));
    expect_flags("started frame done after the marks", 2'b11, 1'b0);

    // a reset forgets the start
    reset_flags();
    dec_idle = 1'b1;
    cycle(.mark(2'b01));
    expect_flags("mark after a reset", 2'b01, 1'b0);
    expect_watch("mark after a reset", 4, 0);
    dec_idle   = 1'b0;
    cfg_dec_en = 1'b0;

    // DECODER CHOICE
    // Buffer 0 is shown while a frame completes in buffer 1, which is then
    // busy until the decoder takes it at its next choice.
    reset_flags();
    cycle(.mark(2'b01));
    cfg_dec_en = 1'b1;
    dec_idle   = 1'b1;
    @(negedge clk);
    expect_choice("choice of buffer 0", 1'b0);
    dec_idle = 1'b0;
    cycle(.start(1), .enc_buf(1));
    cycle(.coded(1), .enc_buf(1));
    cycle(.done(1), .done_buf(1));
    expect_busy("newest waits for the decoder", 2'b10);
    dec_idle = 1'b1;
    @(negedge clk);
    expect_choice("choice of the newest", 1'b1);
    dec_idle = 1'b0;
    checks++;
    if (buf_busy[0] !== 1'b0) begin
      $display("FAIL newest taken: busy %b, buffer 0 is the target and free", buf_busy);
      errors++;
    end

    // with the decoder on and nothing shown, a done frame is taken at once
    reset_flags();
    dec_idle = 1'b1;
    cycle(.start(1), .enc_buf(0));
    cycle(.coded(1), .enc_buf(0));
    checks++;
    if (disp_valid) begin
      $display("FAIL nothing shown before done: disp_valid %b", disp_valid);
      errors++;
    end
    cycle(.done(1), .done_buf(0));
    #1;
    checks++;
    if (!(disp_valid && disp_buf == 1'b0)) begin
      $display("FAIL taken at once: disp_valid %b disp_buf %b", disp_valid, disp_buf);
      errors++;
    end
    @(negedge clk);
    dec_idle = 1'b0;

    // A start registered in the cycle of a choice bars its buffer, so the
    // decoder takes the other complete one.
    reset_flags();
    cycle(.mark(2'b01));
    cycle(.mark(2'b10));
    idle(2);
    dec_idle = 1'b1;
    enc_frame_start = 1'b1;
    enc_frame_buf   = 1'b1;
    checks++;
    #1;
    if (!(disp_valid && disp_buf == 1'b0)) begin
      $display("FAIL choice with start: disp_valid %b disp_buf %b", disp_valid, disp_buf);
      errors++;
    end
    @(negedge clk);
    enc_frame_start = 1'b0;
    dec_idle = 1'b0;
    expect_flags("choice with start, flag cleared", 2'b01, 1'b1);

    idle(2);
    $display("tb_scanout: %0d checks", checks);
    if (errors == 0) $display("PASS tb_scanout");
    else $display("FAIL tb_scanout: %0d errors", errors);
    $finish;
  end

endmodule
