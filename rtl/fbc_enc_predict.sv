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
  input  logic signed [BITS:0]   smooth_delta,  // f(i) - A[i]
  input  logic signed [BITS:0]   smooth_delta_left,
  input  logic [7:0]             clamp_over,    // bit e: f(i) - A[i] > h at step e
  input  logic [7:0]             clamp_over_left,
  input  logic [7:0]             clamp_under,   // bit e: f(i) - A[i] < -h at step e
  input  logic [7:0]             clamp_under_left,
  output logic [BITS-1:0]        recon_normal,
  output logic [BITS-1:0]        recon_midpoint,
  output logic signed [10:0]     residual,
  output logic signed [9:0]      residual_midpoint
);

  localparam logic [BITS-1:0] TOP = {BITS{1'b1}};
  localparam int              SUM = BITS + 4;

  typedef logic signed [SUM-1:0] wide_t;

  logic [BITS-1:0]     left_normal;
  logic [BITS-1:0]     left_mid;
  logic [6:0]          half;
  logic [7:0]          unit;
  logic [BITS-1:0]     low_mask;

  // STEP TERMS
  assign half     = 7'((8'd1 << step) >> 1);
  assign unit     = 8'd1 << step;
  assign low_mask = BITS'(unit - 8'd1);

  // BLEND CLAMP
  function automatic logic signed [BITS:0] clamp_delta(input logic signed [BITS:0] delta,
                                                       input logic [7:0] over,
                                                       input logic [7:0] under,
                                                       input logic [2:0] e,
                                                       input logic [6:0] h);
    if (over[e]) clamp_delta = $signed((BITS+1)'(h));
    else if (under[e]) clamp_delta = -$signed((BITS+1)'(h));
    else clamp_delta = delta;
  endfunction

  logic signed [BITS:0] clamp_above;
  logic signed [BITS:0] clamp_left;

  assign clamp_above = clamp_delta(smooth_delta, clamp_over, clamp_under, step, half);
  assign clamp_left  = clamp_delta(smooth_delta_left, clamp_over_left, clamp_under_left, step, half);

  // TERMS THAT DO NOT WAIT FOR THE LEFT SAMPLE
  // b = A[i] + clamp_above and c = A[i-1] + clamp_left are kept as their
  // parts, so every sum below is one multi-operand add.
  wide_t x_term;      // X = x + h
  wide_t b_term;
  logic [BITS:0]   rounded;
  logic [BITS:0]   rounded_high;
  logic [BITS:0]   rounded_less;
  logic            over_top;
  logic            at_zero;
  logic [BITS-1:0] rounded_low;
  logic            c_above_b;      // c >= b
  logic            c_below_b;      // c <= b

  assign x_term       = wide_t'({1'b0, sample}) + wide_t'({1'b0, half});
  assign b_term       = wide_t'({1'b0, above}) + wide_t'(clamp_above);
  assign rounded      = (BITS+1)'(x_term);
  assign rounded_high = rounded & ~(BITS+1)'(low_mask);
  assign rounded_less = rounded_high - (BITS+1)'(unit);
  assign over_top     = rounded_high[BITS];
  assign at_zero      = rounded_high == '0;
  assign rounded_low  = rounded[BITS-1:0] & low_mask;
  assign c_above_b    = wide_t'({1'b0, above_left}) + wide_t'(clamp_left)
                        - wide_t'({1'b0, above}) - wide_t'(clamp_above) >= 0;
  assign c_below_b    = wide_t'({1'b0, above}) + wide_t'(clamp_above)
                        - wide_t'({1'b0, above_left}) - wide_t'(clamp_left) >= 0;

  // RECONSTRUCTION FROM THE LOW BITS OF P
  // The unclamped value is X with its low e bits replaced by those of P, less
  // 2^e when they exceed the low bits of X, so P only drives a low-bit compare.
  function automatic logic [BITS-1:0] reconstruct(input logic [BITS-1:0] p_low,
                                                  input logic [BITS-1:0] x_low,
                                                  input logic [BITS:0]   x_high,
                                                  input logic [BITS:0]   x_less,
                                                  input logic            top,
                                                  input logic            zero);
    if (p_low <= x_low) begin
      reconstruct = top ? TOP : (x_high[BITS-1:0] | p_low);
    end else begin
      reconstruct = zero ? '0 : (x_less[BITS-1:0] | p_low);
    end
  endfunction

  function automatic logic signed [10:0] quantize(input wide_t difference, input logic [2:0] e);
    quantize = 11'(difference >>> e);
  endfunction

  // CANDIDATES THAT DO NOT WAIT FOR THE LEFT SAMPLE
  logic [BITS-1:0]    recon_above;
  logic [BITS-1:0]    recon_centre;
  logic signed [10:0] residual_above;
  logic signed [10:0] residual_centre;

  assign recon_above     = reconstruct(BITS'(b_term) & low_mask, rounded_low, rounded_high,
                                       rounded_less, over_top, at_zero);
  assign recon_centre    = reconstruct(BITS'(MIDPOINT) & low_mask, rounded_low, rounded_high,
                                       rounded_less, over_top, at_zero);
  assign residual_above  = quantize(x_term - wide_t'({1'b0, above}) - wide_t'(clamp_above), step);
  assign residual_centre = quantize(x_term - wide_t'(MIDPOINT), step);

  // MEDIAN PREDICTION FROM ONE LEFT CANDIDATE
  // median(a, b, a + b - c) is min(a, b) when c >= max(a, b), max(a, b) when
  // c <= min(a, b), and a + b - c otherwise. Each of the three is carried to
  // its reconstruction and residual at once, and the compares pick one.
  function automatic logic [BITS+10:0] predict(input logic [BITS-1:0] a,
                                               input logic [BITS-1:0] x_low,
                                               input logic [BITS-1:0] mask,
                                               input logic [BITS:0]   x_high,
                                               input logic [BITS:0]   x_less,
                                               input logic            top,
                                               input logic            zero,
                                               input logic [2:0]      e);
    logic               a_below_b;
    logic               c_above_a;
    logic               c_below_a;
    logic               take_a;
    logic               take_b;
    logic [BITS-1:0]    gradient_low;
    logic [BITS-1:0]    recon_left;
    logic [BITS-1:0]    recon_gradient;
    logic signed [10:0] residual_left;
    logic signed [10:0] residual_gradient;
    logic [BITS-1:0]    recon;
    logic signed [10:0] quant;
    a_below_b = wide_t'({1'b0, a}) - wide_t'({1'b0, above}) - wide_t'(clamp_above) < 0;
    c_above_a = wide_t'({1'b0, above_left}) + wide_t'(clamp_left) - wide_t'({1'b0, a}) >= 0;
    c_below_a = wide_t'({1'b0, a}) - wide_t'({1'b0, above_left}) - wide_t'(clamp_left) >= 0;
    take_a = (c_above_a && c_above_b && a_below_b) || (c_below_a && c_below_b && !a_below_b);
    take_b = (c_above_a && c_above_b && !a_below_b) || (c_below_a && c_below_b && a_below_b);

    gradient_low      = BITS'(wide_t'({1'b0, a}) + wide_t'({1'b0, above}) + wide_t'(clamp_above)
                              - wide_t'({1'b0, above_left}) - wide_t'(clamp_left)) & mask;
    recon_left        = reconstruct(a & mask, x_low, x_high, x_less, top, zero);
    recon_gradient    = reconstruct(gradient_low, x_low, x_high, x_less, top, zero);
    residual_left     = quantize(x_term - wide_t'({1'b0, a}), e);
    residual_gradient = quantize(x_term - wide_t'({1'b0, a}) - wide_t'({1'b0, above})
                                 - wide_t'(clamp_above) + wide_t'({1'b0, above_left})
                                 + wide_t'(clamp_left), e);

    if (first_line && first_column) begin
      recon = recon_centre;
      quant = residual_centre;
    end else if (first_line || (take_a && !first_column)) begin
      recon = recon_left;
      quant = residual_left;
    end else if (first_column || take_b) begin
      recon = recon_above;
      quant = residual_above;
    end else begin
      recon = recon_gradient;
      quant = residual_gradient;
    end
    predict = {recon, quant};
  endfunction

  // BOTH LEFT CANDIDATES
  logic [BITS+10:0] from_normal;
  logic [BITS+10:0] from_mid;
  logic             choose_mid;

  // The function reads the shared terms directly, so it is called from a
  // combinational block, which follows every signal that it reads.
  always_comb begin
    from_normal = predict(left_normal, rounded_low, low_mask, rounded_high, rounded_less,
                          over_top, at_zero, step);
    from_mid    = predict(left_mid, rounded_low, low_mask, rounded_high, rounded_less,
                          over_top, at_zero, step);
  end

  assign choose_mid = group_first && left_midpoint;

  assign recon_normal = choose_mid ? from_mid[BITS+10:11] : from_normal[BITS+10:11];
  assign residual     = choose_mid ? from_mid[10:0] : from_normal[10:0];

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
