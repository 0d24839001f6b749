// Two-port 512-word memory with write on port 0, read on port 1 and a read capture flop.
module fbc_sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_rd_data;
  logic        rd_pending;

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_rd_data)
  );

  // READ CAPTURE
  // The macro drives dout1 after the falling edge and turns it unknown after
  // every rising edge, so the flop loads only in the cycle after a read.
  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= macro_rd_data;
    end
  end

  // SAME-WORD ACCESS CHECK
  always_ff @(posedge clk) begin
    if (wr_en && rd_en) begin
      assert (wr_addr != rd_addr);
    end
  end

endmodule
