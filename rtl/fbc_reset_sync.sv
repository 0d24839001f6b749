// Reset synchronizer with asynchronous assertion and release on the clock.
module fbc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // The tester drives the reset pin directly in scan mode.
  assign rst_n_out = scan_mode ? async_rst_n : released;

endmodule
