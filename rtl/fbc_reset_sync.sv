// Reset synchronizer with asynchronous assertion and release on the clock.
module fbc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic hold_n,        // a 0 here asserts the output on a clock edge
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_n_out,
  output logic released
);

  logic meta;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= hold_n;
      released <= meta;
    end
  end

  // The tester drives the reset pins directly in scan mode.
  assign rst_n_out = scan_mode ? scan_rst_n : released;

endmodule
