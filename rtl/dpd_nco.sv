// Cross-term NCOs
module dpd_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] freq [8],
  input  logic [3:0]  lookup,
  input  logic        lookup_clk,
  input  logic        table_clk,
  output logic [14:0] near [2],
  output logic [14:0] far [2],
  output logic [1:0]  quadrant [2]
);

  logic [31:0] phase [8];
  logic [9:0]  slot_index [8];
  logic        phase_clk;

  // Keep the table index of the slot and advance every phase; clear the phases in reset
  dpd_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (start | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    for (int t = 0; t < 8; t++) begin
      slot_index[t] <= phase[t][31:22];
      phase[t] <= rst_n ? phase[t] + freq[t] : 32'd0;
    end
  end

  // Look up the two terms of a pair; the mixer applies the quadrant
  for (genvar u = 0; u < 2; u++) begin : g_term
    logic [9:0]  pair_index;
    logic [14:0] near_value;
    logic [14:0] far_value;

    // Take the index of the pair that the lookup names. The mixer clocks this stage in lookup cycles
    // only, so the first pair's index is the default.
    always_ff @(posedge lookup_clk) begin
      pair_index <= slot_index[u];
      for (int j = 1; j < 4; j++) begin
        if (lookup[j]) begin
          pair_index <= slot_index[2*j+u];
        end
      end
    end

    dpd_nco_table u_near (
      .address (pair_index[7:0]),
      .value   (near_value)
    );

    dpd_nco_table u_far (
      .address (~pair_index[7:0]),
      .value   (far_value)
    );

    always_ff @(posedge table_clk) begin
      near[u] <= near_value;
      far[u] <= far_value;
      quadrant[u] <= pair_index[9:8];
    end
  end

endmodule
