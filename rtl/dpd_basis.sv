// Self basis builder
module dpd_basis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] x,
  input  logic [3:0]  gain0,
  input  logic [3:0]  gain1,
  output logic [31:0] b0,
  output logic [31:0] b1,
  output logic [31:0] sample
);

  // Slot timeline: step[k] is high k cycles after the slot start
  logic [7:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:1], start};
    end
  end

  // Take the gains as they were in the cycle before the slot start, then keep them for the
  // scaling steps
  logic [3:0] slot_gain0;
  logic [3:0] slot_gain1;
  logic [3:0] late_gain0;
  logic [3:0] late_gain1;

  always_ff @(posedge clk) begin
    if (!(start | step[1] | step[2])) begin
      slot_gain0 <= gain0;
      slot_gain1 <= gain1;
    end
    if (step[3]) begin
      late_gain0 <= slot_gain0;
      late_gain1 <= slot_gain1;
    end
  end

  // Hold the sample for the scaling multiplier and pass it on
  logic        hold_clk;
  logic        sample_clk;
  logic [31:0] hold;

  dpd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  dpd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (step[6]),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= x;
  end

  always_ff @(posedge sample_clk) begin
    sample <= hold;
  end

  // Power squarer: xi * xi, then xq * xq, then p * p; p = 65536 reads as -65536 in 17 bits,
  // which has the same square
  logic signed [16:0] power_operand;
  logic        [32:0] power_square;
  logic        [32:0] power_addend;
  logic        [32:0] power_sum;
  logic        [30:0] magnitude_i;
  logic        [16:0] power;
  logic        [16:0] power2;

  always_comb begin
    if (step[1]) begin
      power_operand = 17'(signed'(x[31:16]));
    end else if (step[3]) begin
      power_operand = power;
    end else begin
      power_operand = 17'(signed'(x[15:0]));
    end
  end

  // Clock the squarer in steps 0, 1 and 3, since the square taken in step 2 is never read
  logic square_clk;

  dpd_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (start | step[1] | step[3]),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  dpd_mul_square #(
    .WIDTH (17)
  ) u_power_square (
    .clk    (square_clk),
    .a      (power_operand),
    .square (power_square)
  );

  // Add xi^2 or the rounding constant
  always_comb begin
    if (step[2]) begin
      power_addend = 33'(magnitude_i) + 33'd16384;
    end else if (step[4]) begin
      power_addend = 33'd16384;
    end else begin
      power_addend = '0;
    end
    power_sum = power_square + power_addend;
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      magnitude_i <= power_sum[30:0];
    end
    if (step[2]) begin
      power <= power_sum[31:15];
    end
    if (step[4]) begin
      power2 <= power_sum[32] ? 17'h1FFFF : power_sum[31:15];
    end
  end

  // Scaling multiplier: p * xi, p * xq, p2 * xi, p2 * xq
  logic signed [17:0] scale_power;
  logic signed [15:0] scale_sample;
  logic signed [25:0] scale_high;
  logic signed [25:0] scale_low;

  assign scale_power = (step[3] | step[4]) ? {1'b0, power} : {1'b0, power2};
  assign scale_sample = (step[3] | step[5]) ? hold[15:0] : hold[31:16];

  // Clock the scaling multiplier for its four products
  logic scale_clk;

  dpd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (|step[6:3]),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  dpd_mul_split #(
    .A_WIDTH   (18),
    .B_WIDTH   (16),
    .LOW_WIDTH (8)
  ) u_scale_mul (
    .clk  (scale_clk),
    .a    (scale_power),
    .b    (scale_sample),
    .high (scale_high),
    .low  (scale_low)
  );

  // Round at 15 - g, shift and saturate
  logic        [3:0]  scale_gain;
  logic signed [34:0] scale_sum;
  logic signed [34:0] scale_shifted;
  logic signed [15:0] scaled;

  assign scale_gain = (step[4] | step[5]) ? late_gain0 : late_gain1;

  always_comb begin
    scale_sum = (35'(scale_high) <<< 8) + 35'(scale_low);
    if (scale_gain != 4'd15) begin
      scale_sum = scale_sum + (35'sd1 <<< (4'd14 - scale_gain));
    end
    scale_shifted = scale_sum >>> (4'd15 - scale_gain);
    if (scale_shifted[34:15] == {20{scale_shifted[34]}}) begin
      scaled = scale_shifted[15:0];
    end else begin
      scaled = {scale_shifted[34], {15{!scale_shifted[34]}}};
    end
  end

  // Collect b0i, b0q, b1i; b1q completes both terms. b0 and b1 hold from step 8, and sample
  // from step 7, for four cycles, which covers the injector's reads.
  logic [15:0] scaled_1;
  logic [15:0] scaled_2;
  logic [15:0] scaled_3;
  logic        scaled_1_clk;
  logic        scaled_2_clk;
  logic        scaled_3_clk;
  logic        term_clk;

  // Shift each value only as far as step 7 needs it
  dpd_clock_gate u_scaled_1_gate (
    .clk         (clk),
    .enable      (|step[6:4]),
    .test_enable (test_enable),
    .gated_clk   (scaled_1_clk)
  );

  dpd_clock_gate u_scaled_2_gate (
    .clk         (clk),
    .enable      (step[5] | step[6]),
    .test_enable (test_enable),
    .gated_clk   (scaled_2_clk)
  );

  dpd_clock_gate u_scaled_3_gate (
    .clk         (clk),
    .enable      (step[6]),
    .test_enable (test_enable),
    .gated_clk   (scaled_3_clk)
  );

  always_ff @(posedge scaled_1_clk) begin
    scaled_1 <= scaled;
  end

  always_ff @(posedge scaled_2_clk) begin
    scaled_2 <= scaled_1;
  end

  always_ff @(posedge scaled_3_clk) begin
    scaled_3 <= scaled_2;
  end

  dpd_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (step[7]),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    b0 <= {scaled_2, scaled_3};
    b1 <= {scaled, scaled_1};
  end

endmodule
