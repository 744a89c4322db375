// Three-multiply complex product, first stage
module dpd_mul_complex (
  input  logic               clk,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [16:0] x_sum,
  input  logic signed [15:0] y_common,
  input  logic signed [16:0] y_re_weight,
  input  logic signed [16:0] y_im_weight,
  output logic signed [24:0] common_high,
  output logic signed [24:0] common_low,
  output logic signed [24:0] re_high,
  output logic signed [23:0] re_low,
  output logic signed [24:0] im_high,
  output logic signed [23:0] im_low
);

  // Form y_common * x_sum, x_re * y_re_weight and x_im * y_im_weight; x_sum = x_re + x_im
  // arrives pre-added, like the y weights, so that no adder precedes the multipliers
  dpd_mul_split #(
    .A_WIDTH   (17),
    .B_WIDTH   (16),
    .LOW_WIDTH (8)
  ) u_common (
    .clk  (clk),
    .a    (x_sum),
    .b    (y_common),
    .high (common_high),
    .low  (common_low)
  );

  dpd_mul_split #(
    .A_WIDTH   (16),
    .B_WIDTH   (17),
    .LOW_WIDTH (8)
  ) u_re (
    .clk  (clk),
    .a    (x_re),
    .b    (y_re_weight),
    .high (re_high),
    .low  (re_low)
  );

  dpd_mul_split #(
    .A_WIDTH   (16),
    .B_WIDTH   (17),
    .LOW_WIDTH (8)
  ) u_im (
    .clk  (clk),
    .a    (x_im),
    .b    (y_im_weight),
    .high (im_high),
    .low  (im_low)
  );

endmodule
