// Testbench of both memory wrappers against the macro models.
`timescale 1ns/1ps

module tb_sram;

  logic        clk;
  logic        rst_n;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data_big;
  logic [31:0] rd_data_small;
  int          errors = 0;
  int          checks = 0;

  initial begin
    clk = 1'b0;
    forever #6.1 clk = ~clk;
  end

  fbc_sram_512x32 u_big (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data_big)
  );

  fbc_sram_256x32 u_small (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .wr_en   (wr_en),
    .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr[7:0]),
    .rd_data (rd_data_small)
  );

  function automatic logic [31:0] pattern(input int address);
    pattern = 32'h9E37_79B9 * (address + 1);
  endfunction

  // inputs change 1 ns after the rising edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input logic [31:0] want, input string what);
    checks++;
    if (rd_data_big !== want || rd_data_small !== want) begin
      errors++;
      $display("FAIL %s: want %h, got %h / %h", what, want, rd_data_big, rd_data_small);
    end
  endtask

  initial begin
    rst_n   = 1'b0;
    wr_en   = 1'b0;
    rd_en   = 1'b0;
    wr_addr = '0;
    rd_addr = '0;
    wr_data = '0;
    repeat (2) step();
    rst_n = 1'b1;
    repeat (2) step();

    // fill words 0 to 255
    for (int a = 0; a < 256; a++) begin
      wr_en   = 1'b1;
      wr_addr = 9'(a);
      wr_data = pattern(a);
      step();
    end
    wr_en = 1'b0;

    // streaming read, the word is in rd_data from the second edge after the request flop
    for (int a = 0; a < 257; a++) begin
      rd_en   = (a < 256);
      rd_addr = 9'(a);
      step();
      if (a >= 1) begin
    expect_word(pattern(a - 1), "stream");
      end
    end

    // held output after the last read
    rd_en = 1'b0;
    repeat (3) step();
    expect_word(pattern(255), "hold");

    // write in cycle t, read from cycle t+1
    wr_en   = 1'b1;
    wr_addr = 9'd17;
    wr_data = 32'hCAFE_F00D;
    step();
    wr_en   = 1'b0;
    rd_en   = 1'b1;
    rd_addr = 9'd17;
    step();
    rd_en   = 1'b0;
    step();
    expect_word(32'hCAFE_F00D, "write then read");

    // write and read of different words in one cycle
    wr_en   = 1'b1;
    wr_addr = 9'd40;
    wr_data = 32'h0123_4567;
    rd_en   = 1'b1;
    rd_addr = 9'd41;
    step();
    wr_en = 1'b0;
    rd_en = 1'b0;
    step();
    expect_word(pattern(41), "write beside read");

    if (errors == 0) begin
      $display("PASS tb_sram, %0d checks", checks);
    end else begin
      $display("FAIL tb_sram, %0d of %0d checks failed", errors, checks);
      $error("memory wrapper test failed");
    end
    $finish;
  end

endmodule
