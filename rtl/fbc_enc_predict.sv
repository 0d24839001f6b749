// Prediction, quantization and reconstruction loop of one component.
module fbc_enc_predict #(
  parameter int BITS     = 8,
  parameter int MIDPOINT = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   valid,
  input  logic                   first_line,    // no line above in this frame
  input  logic                   first_column,
  input  logic                   group_first,
  input  logic                   left_midpoint, // previous group coded at its midpoint
  input  logic [2:0]             step,
  input  logic [BITS-1:0]        sample,
  input  logic [BITS-1:0]        above,         // A[i]
  input  logic [BITS-1:0]        above_left,    // A[i-1]
  input  logic [BITS+1:0]        smooth_sum,    // A[i-1] + 2A[i] + A[i+1] + 2
  input  logic [BITS+1:0]        smooth_sum_left,
  output logic [BITS-1:0]        recon_normal,
  output logic [BITS-1:0]        recon_midpoint,
  output logic signed [10:0]     residual,
  output logic signed [9:0]      residual_midpoint
);

  localparam logic [BITS-1:0] TOP = {BITS{1'b1}};

  logic [BITS-1:0]     left_normal;
  logic [BITS-1:0]     left_mid;
  logic [6:0]          half;
  logic [7:0]          unit;
  logic [BITS-1:0]     low_mask;
  logic signed [BITS+1:0] blend_above;
  logic signed [BITS+1:0] blend_left;
  logic [BITS:0]       rounded;          // X = x + h
  logic [BITS:0]       rounded_high;     // X with its low e bits cleared
  logic [BITS:0]       rounded_less;     // that minus 2^e
  logic                over_top;
  logic                at_zero;

  logic [BITS-1:0]     predict_normal;
  logic [BITS-1:0]     predict_mid;
  logic [BITS-1:0]     recon_from_normal;
  logic [BITS-1:0]     recon_from_mid;
  logic signed [10:0]  residual_from_normal;
  logic signed [10:0]  residual_from_mid;
  logic                choose_mid;

  // BLEND OF THE ABOVE SAMPLES
  function automatic logic signed [BITS+1:0] blend(input logic [BITS-1:0] a,
                                                   input logic [BITS+1:0] sum,
                                                   input logic [6:0] h);
    logic signed [BITS+1:0] delta;
    logic signed [BITS+1:0] limit;
    delta = $signed({2'b00, sum[BITS+1:2]}) - $signed({2'b00, a});
    limit = $signed({{(BITS-5){1'b0}}, h});
    if (delta > limit) delta = limit;
    else if (delta < -limit) delta = -limit;
    blend = $signed({2'b00, a}) + delta;
  endfunction

  // MEDIAN PREDICTION
  function automatic logic [BITS-1:0] predict(input logic [BITS-1:0] a,
                                              input logic signed [BITS+1:0] b,
                                              input logic signed [BITS+1:0] c);
    logic signed [BITS+2:0] gradient;
    logic signed [BITS+2:0] low;
    logic signed [BITS+2:0] high;
    gradient = $signed({3'b000, a}) + b - c;
    low  = ($signed({3'b000, a}) < b) ? $signed({3'b000, a}) : (BITS+3)'(b);
    high = ($signed({3'b000, a}) < b) ? (BITS+3)'(b) : $signed({3'b000, a});
    if (first_line) predict = first_column ? BITS'(MIDPOINT) : a;
    else if (first_column) predict = b[BITS-1:0];
    else if (gradient < low) predict = low[BITS-1:0];
    else if (gradient > high) predict = high[BITS-1:0];
    else predict = gradient[BITS-1:0];
  endfunction

  // RECONSTRUCTION FROM THE LOW BITS OF P
  // The unclamped value is X with its low e bits replaced by those of P, less
  // 2^e when they exceed the low bits of X, so P only drives a low-bit compare.
  function automatic logic [BITS-1:0] reconstruct(input logic [BITS-1:0] p);
    logic [BITS-1:0] p_low;
    p_low = p & low_mask;
    if (p_low <= (rounded[BITS-1:0] & low_mask)) begin
      reconstruct = over_top ? TOP : (rounded_high[BITS-1:0] | p_low);
    end else begin
      reconstruct = at_zero ? '0 : (rounded_less[BITS-1:0] | p_low);
    end
  endfunction

  function automatic logic signed [10:0] quantize(input logic [BITS-1:0] p);
    logic signed [11:0] difference;
    difference = $signed({3'b000, rounded}) - $signed({4'b0000, p});
    quantize = 11'(difference >>> step);
  endfunction

  assign half         = 7'((8'd1 << step) >> 1);
  assign unit         = 8'd1 << step;
  assign low_mask     = BITS'(unit - 8'd1);
  assign blend_above  = blend(above, smooth_sum, half);
  assign blend_left   = blend(above_left, smooth_sum_left, half);
  assign rounded      = {1'b0, sample} + (BITS+1)'(half);
  assign rounded_high = rounded & ~(BITS+1)'(low_mask);
  assign rounded_less = rounded_high - (BITS+1)'(unit);
  assign over_top     = rounded_high[BITS];
  assign at_zero      = rounded_high == '0;

  // BOTH LEFT CANDIDATES
  assign predict_normal       = predict(left_normal, blend_above, blend_left);
  assign predict_mid          = predict(left_mid, blend_above, blend_left);
  assign recon_from_normal    = reconstruct(predict_normal);
  assign recon_from_mid       = reconstruct(predict_mid);
  assign residual_from_normal = quantize(predict_normal);
  assign residual_from_mid    = quantize(predict_mid);
  assign choose_mid           = group_first && left_midpoint;

  assign recon_normal = choose_mid ? recon_from_mid : recon_from_normal;
  assign residual     = choose_mid ? residual_from_mid : residual_from_normal;

  // MIDPOINT MODE
  assign residual_midpoint = 10'(($signed({2'b00, sample}) - $signed(10'(MIDPOINT))) >>> step);
  assign recon_midpoint    = BITS'(MIDPOINT + (int'(residual_midpoint) <<< step) + int'(half));

  // LEFT SAMPLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_normal <= '0;
      left_mid    <= '0;
    end else if (valid) begin
      left_normal <= recon_normal;
      left_mid    <= recon_midpoint;
    end
  end

endmodule
