// Carrier injector
module dpd_inject #(
  parameter int CARRIER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] sample,
  input  logic [31:0] b0,
  input  logic [31:0] b1,
  input  logic [31:0] b2,
  input  logic [31:0] b3,
  input  logic        coef_we,
  input  logic [5:0]  coef_addr,
  input  logic [31:0] coef_data,
  input  logic        coef_switch,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        hist_valid,
  output logic [31:0] hist_count,
  output logic [63:0] hist_self,
  output logic [63:0] hist_cross
);

  localparam int TAPS = dpd_pkg::TAPS;
  // A product lies in (-2^31, 2^31]; the sum also holds x * 2^15 + 2^14
  localparam longint PRODUCT_LIMIT = 64'd1 << 31;
  localparam int PHASE_WIDTH = $clog2(TAPS * PRODUCT_LIMIT + 1) + 1;
  localparam int ACC_WIDTH = $clog2(4 * TAPS * PRODUCT_LIMIT + (PRODUCT_LIMIT / 2) + 16385) + 1;

  // Multiplier m < 2 takes term m + 2 at tap 1, term m at tap 1, term m at tap 0 and term m + 2
  // at tap 0 in its four steps, because b0 and b1 arrive for the third step and b2 and b3 for
  // the last; multiplier t >= 2 takes tap t of term p in step p
  function automatic int term_of(input int multiplier, input int phase);
    if (multiplier >= 2) begin
      return phase;
    end
    return multiplier + ((phase == 1 || phase == 2) ? 0 : 2);
  endfunction

  function automatic int tap_of(input int multiplier, input int phase);
    if (multiplier >= 2) begin
      return multiplier;
    end
    return (phase < 2) ? 1 : 0;
  endfunction

  // Join the two partial products of a split multiply
  function automatic logic signed [34:0] join_partial(input logic signed [24:0] high,
                                                      input logic signed [24:0] low);
    return (35'(high) <<< 8) + 35'(low);
  endfunction

  // Take bits 30 to 15, saturated to 16 bits
  function automatic logic [15:0] saturate(input logic signed [ACC_WIDTH-1:0] value);
    if (value[ACC_WIDTH-1:30] == {(ACC_WIDTH - 30){value[ACC_WIDTH-1]}}) begin
      return value[30:15];
    end
    return {value[ACC_WIDTH-1], {15{!value[ACC_WIDTH-1]}}};
  endfunction

  // Slot timeline: terms and coefficients are selected in steps 6 to 9, products start in steps
  // 7 to 10, and the sum completes in step 12. b0, b1 and sample are read in steps 8 and 9, b2
  // and b3 in step 9, so the basis builder and the mixer must hold them over those steps.
  logic [13:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[12:1], start};
    end
  end

  assign out_valid = step[13];
  assign hist_valid = step[10];

  // Switch to the shadow set at the first slot start after the switch pulse; the copy in
  // step 5 falls between the last coefficient read of the previous sample and the first of this one.
  // A new stream cancels a switch that has not copied yet, so the taps never mix two swaps; that
  // stream ends with its own switch pulse.
  logic       switch_pending;
  logic [5:1] switch_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
      switch_step <= '0;
    end else begin
      switch_pending <= coef_switch | (switch_pending & !start & !coef_we);
      switch_step <= coef_we ? '0 : {switch_step[4:1], start & switch_pending};
    end
  end

  // Shadow taps take the streamed words of this carrier
  logic [31:0] shadow [4][TAPS];
  logic [31:0] active [4][TAPS];

  for (genvar b = 0; b < 4; b++) begin : g_term
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      logic shadow_clk;

      dpd_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (coef_we & (coef_addr == {1'(CARRIER % 2), 2'(b), 3'(t)})),
        .test_enable (test_enable),
        .gated_clk   (shadow_clk)
      );

      logic [31:0] value;

      always_ff @(posedge shadow_clk) begin
        value <= coef_data;
      end

      assign shadow[b][t] = value;
    end
  end

  // Copy all taps at once; clear them in reset
  logic active_clk;

  dpd_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (switch_step[5] | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < TAPS; t++) begin
        active[b][t] <= rst_n ? shadow[b][t] : 32'd0;
      end
    end
  end

  // History of terms for taps 1 and up, shifted once the last term is in
  logic [31:0] history [TAPS-1][4];
  logic        history_clk;

  dpd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (step[9] | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0][0] <= rst_n ? b0 : 32'd0;
    history[0][1] <= rst_n ? b1 : 32'd0;
    history[0][2] <= rst_n ? b2 : 32'd0;
    history[0][3] <= rst_n ? b3 : 32'd0;
    for (int t = 1; t < TAPS - 1; t++) begin
      for (int b = 0; b < 4; b++) begin
        history[t][b] <= rst_n ? history[t-1][b] : 32'd0;
      end
    end
  end

  assign hist_self = {history[0][1], history[0][0]};
  assign hist_cross = {history[0][3], history[0][2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_count <= 32'd0;
    end else if (step[10]) begin
      hist_count <= hist_count + 32'd1;
    end
  end

  // Clock each stage of the sum only in the steps whose values the next stage takes
  logic select_clk;
  logic product_clk;
  logic phase_clk;
  logic accumulate_clk;

  dpd_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (|step[9:6]),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  dpd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|step[10:7]),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  dpd_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (|step[11:8]),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  dpd_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (|step[11:9]),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  // Complex multipliers
  logic signed [24:0] common_high [TAPS];
  logic signed [24:0] common_low [TAPS];
  logic signed [24:0] re_high [TAPS];
  logic signed [23:0] re_low [TAPS];
  logic signed [24:0] im_high [TAPS];
  logic signed [23:0] im_low [TAPS];

  for (genvar m = 0; m < TAPS; m++) begin : g_multiplier
    // Select and pre-add the coefficient one step ahead
    logic [31:0]        coefficient;
    logic signed [15:0] coef_common;
    logic signed [16:0] coef_re_weight;
    logic signed [16:0] coef_im_weight;

    always_comb begin
      coefficient = active[term_of(m, 0)][tap_of(m, 0)];
      for (int p = 1; p < 4; p++) begin
        if (step[6+p]) begin
          coefficient = active[term_of(m, p)][tap_of(m, p)];
        end
      end
    end

    always_ff @(posedge select_clk) begin
      coef_common <= coefficient[15:0];
      coef_re_weight <= 17'(signed'(coefficient[31:16])) - 17'(signed'(coefficient[15:0]));
      coef_im_weight <= 17'(signed'(coefficient[15:0])) + 17'(signed'(coefficient[31:16]));
    end

    // Select and pre-add the term one step ahead
    logic [31:0]        term;
    logic signed [15:0] term_re;
    logic signed [15:0] term_im;
    logic signed [16:0] term_sum;

    if (m >= 2) begin : g_older
      always_comb begin
        term = history[m-1][0];
        for (int p = 1; p < 4; p++) begin
          if (step[6+p]) begin
            term = history[m-1][p];
          end
        end
      end
    end else begin : g_fresh
      always_comb begin
        if (step[9]) begin
          term = (m == 0) ? b2 : b3;
        end else if (step[8]) begin
          term = (m == 0) ? b0 : b1;
        end else if (step[7]) begin
          term = history[0][m];
        end else begin
          term = history[0][m+2];
        end
      end
    end

    always_ff @(posedge select_clk) begin
      term_re <= term[15:0];
      term_im <= term[31:16];
      term_sum <= 17'(signed'(term[15:0])) + 17'(signed'(term[31:16]));
    end

    // Multiply coefficient by term
    dpd_mul_complex u_product (
      .clk         (product_clk),
      .x_re        (term_re),
      .x_im        (term_im),
      .x_sum       (term_sum),
      .y_common    (coef_common),
      .y_re_weight (coef_re_weight),
      .y_im_weight (coef_im_weight),
      .common_high (common_high[m]),
      .common_low  (common_low[m]),
      .re_high     (re_high[m]),
      .re_low      (re_low[m]),
      .im_high     (im_high[m]),
      .im_low      (im_low[m])
    );
  end

  // Sum the products of all multipliers
  logic signed [PHASE_WIDTH-1:0] phase_sum_re;
  logic signed [PHASE_WIDTH-1:0] phase_sum_im;
  logic signed [PHASE_WIDTH-1:0] phase_re;
  logic signed [PHASE_WIDTH-1:0] phase_im;

  always_comb begin
    phase_sum_re = '0;
    phase_sum_im = '0;
    for (int m = 0; m < TAPS; m++) begin
      phase_sum_re = phase_sum_re + PHASE_WIDTH'(join_partial(common_high[m], common_low[m])
                                                 - join_partial(im_high[m], 25'(im_low[m])));
      phase_sum_im = phase_sum_im + PHASE_WIDTH'(join_partial(common_high[m], common_low[m])
                                                 + join_partial(re_high[m], 25'(re_low[m])));
    end
  end

  always_ff @(posedge phase_clk) begin
    phase_re <= phase_sum_re;
    phase_im <= phase_sum_im;
  end

  // Accumulate from x * 2^15 plus the rounding constant
  logic signed [ACC_WIDTH-1:0] accumulator_re;
  logic signed [ACC_WIDTH-1:0] accumulator_im;
  logic signed [ACC_WIDTH-1:0] sum_re;
  logic signed [ACC_WIDTH-1:0] sum_im;
  logic signed [ACC_WIDTH-1:0] total_re;
  logic signed [ACC_WIDTH-1:0] total_im;
  logic                        out_clk;

  always_comb begin
    if (step[9]) begin
      sum_re = (ACC_WIDTH'(signed'(sample[15:0])) <<< 15) + ACC_WIDTH'(16384);
      sum_im = (ACC_WIDTH'(signed'(sample[31:16])) <<< 15) + ACC_WIDTH'(16384);
    end else begin
      sum_re = accumulator_re;
      sum_im = accumulator_im;
    end
    total_re = sum_re + ACC_WIDTH'(phase_re);
    total_im = sum_im + ACC_WIDTH'(phase_im);
  end

  always_ff @(posedge accumulate_clk) begin
    accumulator_re <= total_re;
    accumulator_im <= total_im;
  end

  // Round, shift and saturate the output
  dpd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (step[12]),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {saturate(total_im), saturate(total_re)};
  end

endmodule
