// Reversible RGB to YCoCg-R transform with the chroma offset of 256.
module fbc_rgb2ycocg (
  input  logic [23:0] rgb,
  output logic [7:0]  luma,
  output logic [8:0]  chroma_orange,   // Co + 256
  output logic [8:0]  chroma_green     // Cg + 256
);

  logic signed [10:0] orange;
  logic signed [10:0] green;
  logic signed [10:0] luma_full;

  // Each output is one sum of the inputs rather than the chain of the lifting
  // steps. With t = (R + B) >> 1 the steps give Y = (2G + R + B) >> 2 and
  // Cg = (2G - R - B + 1) >> 1 exactly, for every input.
  assign orange        = $signed({3'b000, rgb[23:16]}) - $signed({3'b000, rgb[7:0]});
  assign green         = ($signed({2'b00, rgb[15:8], 1'b0}) - $signed({3'b000, rgb[23:16]})
                          - $signed({3'b000, rgb[7:0]}) + 11'sd1) >>> 1;
  assign luma_full     = ($signed({2'b00, rgb[15:8], 1'b0}) + $signed({3'b000, rgb[23:16]})
                          + $signed({3'b000, rgb[7:0]})) >>> 2;
  assign luma          = luma_full[7:0];
  assign chroma_orange = 9'(orange + 11'sd256);
  assign chroma_green  = 9'(green + 11'sd256);

endmodule
