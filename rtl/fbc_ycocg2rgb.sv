// Inverse YCoCg-R of one reconstructed pixel with clamping to 8-bit RGB.
module fbc_ycocg2rgb (
  input  logic [7:0]  luma,
  input  logic [8:0]  chroma_orange,
  input  logic [8:0]  chroma_green,
  output logic [23:0] rgb
);

  logic signed [10:0] orange;
  logic signed [10:0] green_diff;
  logic signed [10:0] orange_half;
  logic signed [10:0] green_half;
  logic signed [10:0] base;
  logic signed [10:0] red;
  logic signed [10:0] green;
  logic signed [10:0] blue;

  function automatic logic [7:0] clamp8(input logic signed [10:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value > 11'sd255) begin
      return 8'd255;
    end else begin
      return value[7:0];
    end
  endfunction

  // Red is formed as t + (Co - (Co >>> 1)) so that all three outputs sit one
  // add after t rather than chaining through blue.
  assign orange      = $signed({2'b00, chroma_orange}) - 11'sd256;
  assign green_diff  = $signed({2'b00, chroma_green}) - 11'sd256;
  assign orange_half = orange >>> 1;
  assign green_half  = green_diff >>> 1;
  assign base        = $signed({3'b000, luma}) - green_half;
  assign green       = base + green_diff;
  assign blue        = base - orange_half;
  assign red         = base + (orange - orange_half);

  assign rgb = {clamp8(red), clamp8(green), clamp8(blue)};

endmodule
