// Crossband mixer
module dpd_xmix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] x [4],
  input  logic [1:0]  src_a [8],
  input  logic [1:0]  src_c [8],
  input  logic [31:0] freq [8],
  input  logic [3:0]  gain [8],
  output logic [31:0] b2 [4],
  output logic [31:0] b3 [4]
);

  // Join the two partial products of a split multiply
  function automatic logic signed [34:0] join_partial(input logic signed [24:0] high,
                                                      input logic signed [24:0] low);
    return (35'(high) <<< 8) + 35'(low);
  endfunction

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [34:0] value);
    if (value[34:15] == {20{value[34]}}) begin
      return value[15:0];
    end
    return {value[34], {15{!value[34]}}};
  endfunction

  // Slot timeline: the pair of carrier j passes stage s at step s + j
  logic [8:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[7:1], start};
    end
  end

  // Take the term registers as they were in the cycle before the slot start, and hold them
  // while the pairs of the slot are selected
  logic [1:0] slot_src_a [8];
  logic [1:0] slot_src_c [8];
  logic [3:0] slot_gain [8];

  always_ff @(posedge clk) begin
    if (!(start | step[1] | step[2])) begin
      slot_src_a <= src_a;
      slot_src_c <= src_c;
      slot_gain <= gain;
    end
  end

  // Clock stage s of the pairs in steps s to s + 3 only
  logic square_clk;
  logic product_operand_clk;
  logic product_clk;
  logic rotation_operand_clk;
  logic rotation_clk;

  dpd_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (start | (|step[3:1])),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  dpd_clock_gate u_product_operand_gate (
    .clk         (clk),
    .enable      (|step[4:1]),
    .test_enable (test_enable),
    .gated_clk   (product_operand_clk)
  );

  dpd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|step[5:2]),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  dpd_clock_gate u_rotation_operand_gate (
    .clk         (clk),
    .enable      (|step[6:3]),
    .test_enable (test_enable),
    .gated_clk   (rotation_operand_clk)
  );

  dpd_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (|step[7:4]),
    .test_enable (test_enable),
    .gated_clk   (rotation_clk)
  );

  // NCO table values of the pair reach the rotation operands at step 3 + j. The index loads in the
  // steps of the product operands and the values in those of the product.
  logic [14:0] nco_near [2];
  logic [14:0] nco_far [2];
  logic [1:0]  nco_quadrant [2];

  dpd_nco u_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .freq        (freq),
    .lookup      (step[4:1]),
    .lookup_clk  (product_operand_clk),
    .table_clk   (product_clk),
    .near        (nco_near),
    .far         (nco_far),
    .quadrant    (nco_quadrant)
  );

  logic [15:0] term_re [2];
  logic [15:0] term_im [2];

  for (genvar u = 0; u < 2; u++) begin : g_term
    // Decode the sources of the pair in the next cycle
    logic [1:0]         next_a;
    logic [1:0]         next_c;
    logic [3:0]         pair_gain;
    logic [3:0]         select_a;
    logic [3:0]         select_c;
    logic [31:0]        sample_a;
    logic [31:0]        sample_c;
    logic [3:0]         square_gain;
    logic [3:0]         product_operand_gain;
    logic [3:0]         product_gain;
    logic [3:0]         rotation_operand_gain;
    logic [3:0]         rotation_gain;
    logic [30:0]        ii;
    logic [30:0]        qq;
    logic signed [23:0] iq_high;
    logic signed [23:0] iq_low;
    logic [31:0]        conj_source;

    always_comb begin
      next_a = src_a[u];
      next_c = src_c[u];
      for (int j = 1; j < 4; j++) begin
        if ((j == 1) ? start : step[j-1]) begin
          next_a = slot_src_a[2*j+u];
          next_c = slot_src_c[2*j+u];
        end
      end
    end

    always_ff @(posedge clk) begin
      select_a <= 4'b0001 << next_a;
      select_c <= 4'b0001 << next_c;
    end

    always_comb begin
      sample_a = '0;
      sample_c = '0;
      for (int k = 0; k < 4; k++) begin
        sample_a = sample_a | (x[k] & {32{select_a[k]}});
        sample_c = sample_c | (x[k] & {32{select_c[k]}});
      end
    end

    // Carry the gain along with the pair
    always_comb begin
      pair_gain = slot_gain[u];
      for (int j = 1; j < 4; j++) begin
        if (step[j]) begin
          pair_gain = slot_gain[2*j+u];
        end
      end
    end

    always_ff @(posedge square_clk) begin
      square_gain <= pair_gain;
    end

    always_ff @(posedge product_operand_clk) begin
      product_operand_gain <= square_gain;
    end

    always_ff @(posedge product_clk) begin
      product_gain <= product_operand_gain;
    end

    always_ff @(posedge rotation_operand_clk) begin
      rotation_operand_gain <= product_gain;
    end

    always_ff @(posedge rotation_clk) begin
      rotation_gain <= rotation_operand_gain;
    end

    // Square x_a: ai * ai, aq * aq, ai * aq
    dpd_mul_square #(
      .WIDTH (16)
    ) u_ii (
      .clk    (square_clk),
      .a      (sample_a[15:0]),
      .square (ii)
    );

    dpd_mul_square #(
      .WIDTH (16)
    ) u_qq (
      .clk    (square_clk),
      .a      (sample_a[31:16]),
      .square (qq)
    );

    dpd_mul_split #(
      .A_WIDTH   (16),
      .B_WIDTH   (16),
      .LOW_WIDTH (8)
    ) u_iq (
      .clk  (square_clk),
      .a    (sample_a[15:0]),
      .b    (sample_a[31:16]),
      .high (iq_high),
      .low  (iq_low)
    );

    // Keep x_c for the product
    always_ff @(posedge square_clk) begin
      conj_source <= sample_c;
    end

    // Round, saturate and pre-add the square
    logic [15:0]        square_re_next;
    logic [15:0]        square_im_next;
    logic [15:0]        square_re;
    logic [15:0]        square_im;
    logic signed [16:0] square_sum;

    assign square_re_next = saturate((signed'(35'(ii)) - signed'(35'(qq)) + 35'sd16384)
                                     >>> 15);
    assign square_im_next = saturate(((join_partial(25'(iq_high), 25'(iq_low)) <<< 1)
                                      + 35'sd16384) >>> 15);

    always_ff @(posedge product_operand_clk) begin
      square_re <= square_re_next;
      square_im <= square_im_next;
      square_sum <= 17'(signed'(square_re_next)) + 17'(signed'(square_im_next));
    end

    // Pre-add conj(x_c) for the product
    logic signed [15:0] conj_common;
    logic signed [16:0] conj_re_weight;
    logic signed [16:0] conj_im_weight;

    always_ff @(posedge product_operand_clk) begin
      conj_common <= conj_source[15:0];
      conj_re_weight <= 17'(signed'(conj_source[15:0])) + 17'(signed'(conj_source[31:16]));
      conj_im_weight <= 17'(signed'(conj_source[31:16])) - 17'(signed'(conj_source[15:0]));
    end

    // Multiply sq * conj(x_c)
    logic signed [24:0] product_common_high;
    logic signed [24:0] product_common_low;
    logic signed [24:0] product_re_high;
    logic signed [23:0] product_re_low;
    logic signed [24:0] product_im_high;
    logic signed [23:0] product_im_low;

    dpd_mul_complex u_product (
      .clk         (product_clk),
      .x_re        (square_re),
      .x_im        (square_im),
      .x_sum       (square_sum),
      .y_common    (conj_common),
      .y_re_weight (conj_re_weight),
      .y_im_weight (conj_im_weight),
      .common_high (product_common_high),
      .common_low  (product_common_low),
      .re_high     (product_re_high),
      .re_low      (product_re_low),
      .im_high     (product_im_high),
      .im_low      (product_im_low)
    );

    // Round, saturate and pre-add the product
    logic [15:0]        product_re_next;
    logic [15:0]        product_im_next;
    logic [15:0]        product_re;
    logic [15:0]        product_im;
    logic signed [16:0] product_sum;

    assign product_re_next = saturate((join_partial(product_common_high, product_common_low)
                                      + join_partial(product_im_high, 25'(product_im_low))
                                      + 35'sd16384) >>> 15);
    assign product_im_next = saturate((join_partial(product_common_high, product_common_low)
                                      - join_partial(product_re_high, 25'(product_re_low))
                                      + 35'sd16384) >>> 15);

    always_ff @(posedge rotation_operand_clk) begin
      product_re <= product_re_next;
      product_im <= product_im_next;
      product_sum <= 17'(signed'(product_re_next)) + 17'(signed'(product_im_next));
    end

    // Apply the quadrant and pre-add the NCO value for the rotation; nco = (re, im) is
    // (A, B), (-B, A), (-A, -B) or (B, -A) with A = cos and B = sin of the quarter wave
    logic               swap;
    logic               negate_re;
    logic               negate_im;
    logic [16:0]        magnitude_re;
    logic [16:0]        magnitude_im;
    logic signed [15:0] nco_common;
    logic signed [16:0] nco_re_weight;
    logic signed [16:0] nco_im_weight;

    assign swap = nco_quadrant[u][0];
    assign negate_re = nco_quadrant[u][1] ^ nco_quadrant[u][0];
    assign negate_im = nco_quadrant[u][1];
    assign magnitude_re = {2'b00, swap ? nco_far[u] : nco_near[u]};
    assign magnitude_im = {2'b00, swap ? nco_near[u] : nco_far[u]};

    always_ff @(posedge rotation_operand_clk) begin
      nco_common <= 16'((magnitude_re ^ {17{negate_re}}) + 17'(negate_re));
      nco_re_weight <= (magnitude_im ^ {17{negate_im}}) + (magnitude_re ^ {17{!negate_re}})
                       + 17'(negate_im) + 17'(!negate_re);
      nco_im_weight <= (magnitude_re ^ {17{negate_re}}) + (magnitude_im ^ {17{negate_im}})
                       + 17'(negate_re) + 17'(negate_im);
    end

    // Rotate by the NCO
    logic signed [24:0] rotation_common_high;
    logic signed [24:0] rotation_common_low;
    logic signed [24:0] rotation_re_high;
    logic signed [23:0] rotation_re_low;
    logic signed [24:0] rotation_im_high;
    logic signed [23:0] rotation_im_low;

    dpd_mul_complex u_rotation (
      .clk         (rotation_clk),
      .x_re        (product_re),
      .x_im        (product_im),
      .x_sum       (product_sum),
      .y_common    (nco_common),
      .y_re_weight (nco_re_weight),
      .y_im_weight (nco_im_weight),
      .common_high (rotation_common_high),
      .common_low  (rotation_common_low),
      .re_high     (rotation_re_high),
      .re_low      (rotation_re_low),
      .im_high     (rotation_im_high),
      .im_low      (rotation_im_low)
    );

    // Round at 15 - g, shift and saturate
    logic [3:0]         term_gain;
    logic signed [34:0] rounding;
    logic signed [34:0] raw_re;
    logic signed [34:0] raw_im;

    always_comb begin
      term_gain = rotation_gain;
      rounding = (term_gain == 4'd15) ? 35'sd0 : (35'sd1 <<< (4'd14 - term_gain));
      raw_re = join_partial(rotation_common_high, rotation_common_low)
               - join_partial(rotation_im_high, 25'(rotation_im_low)) + rounding;
      raw_im = join_partial(rotation_common_high, rotation_common_low)
               + join_partial(rotation_re_high, 25'(rotation_re_low)) + rounding;
      term_re[u] = saturate(raw_re >>> (4'd15 - term_gain));
      term_im[u] = saturate(raw_im >>> (4'd15 - term_gain));
    end
  end

  // Hold each carrier's terms until the injector has taken them
  for (genvar k = 0; k < 4; k++) begin : g_carrier
    logic term_clk;

    dpd_clock_gate u_term_gate (
      .clk         (clk),
      .enable      (step[5+k]),
      .test_enable (test_enable),
      .gated_clk   (term_clk)
    );

    logic [31:0] held_b2;
    logic [31:0] held_b3;

    always_ff @(posedge term_clk) begin
      held_b2 <= {term_im[0], term_re[0]};
      held_b3 <= {term_im[1], term_re[1]};
    end

    assign b2[k] = held_b2;
    assign b3[k] = held_b3;
  end

endmodule
