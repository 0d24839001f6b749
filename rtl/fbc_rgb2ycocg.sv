// Reversible RGB to YCoCg-R transform with the chroma offset of 256.
module fbc_rgb2ycocg (
  input  logic [23:0] rgb,
  output logic [7:0]  luma,
  output logic [8:0]  chroma_orange,   // Co + 256
  output logic [8:0]  chroma_green     // Cg + 256
);

  logic signed [9:0] orange;
  logic signed [9:0] green;
  logic signed [9:0] temp;
  logic signed [9:0] luma_full;

  assign orange        = $signed({2'b00, rgb[23:16]}) - $signed({2'b00, rgb[7:0]});
  assign temp          = $signed({2'b00, rgb[7:0]}) + (orange >>> 1);
  assign green         = $signed({2'b00, rgb[15:8]}) - temp;
  assign luma_full     = temp + (green >>> 1);
  assign luma          = luma_full[7:0];
  assign chroma_orange = 9'(orange + 10'sd256);
  assign chroma_green  = 9'(green + 10'sd256);

endmodule
