// Two-port 512-word memory with write on port 0, read on port 1 and a read capture flop.
module fbc_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_rd_data;
  logic        rd_pending;
  logic        wr_pending;
  logic        write_clk;
  logic        read_clk;
  logic        capture_clk;

  // PORT CLOCKS
  // A port is clocked in each cycle where it is selected and in the cycle
  // after, so that the macro latches the deselect and no word line is left
  // on while the clock is stopped. Both ports are also clocked in reset, for
  // the same reason from power-up. The capture flops are clocked only in the
  // cycle after a read.
  always_ff @(posedge clk) begin
    wr_pending <= wr_en;
  end

  fbc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en | wr_pending | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fbc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en | rd_pending | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fbc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rd_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_rd_data)
  );

  // READ CAPTURE
  // The macro drives dout1 after the falling edge of a read cycle and turns
  // it unknown after the next rising edge of clk1, so the flops load only in
  // the cycle after a read.
  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_rd_data;
  end

  // SAME-WORD ACCESS CHECK
  always_ff @(posedge clk) begin
    if (wr_en && rd_en) begin
      assert (wr_addr != rd_addr);
    end
  end

endmodule
