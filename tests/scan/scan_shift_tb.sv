// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 21,
  parameter logic [7:0] PATTERN = 8'b0011_0101,
  parameter int PATTERN_REPEATS = 4
);

  // Drive every clock port at 100 MHz
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  /* verilator lint_off PINCONNECTEMPTY */
  keflavik_dpd dut (
    .core_clk         (clock),
    .core_rst_n       (1'b1),
    .cfg_clk          (clock),
    .cfg_rst_n        (1'b1),
    .lane_clk0        (clock),
    .lane_clk1        (clock),
    .lane_clk2        (clock),
    .lane_clk3        (clock),
    .lane_rst_n0      (1'b1),
    .lane_rst_n1      (1'b1),
    .lane_rst_n2      (1'b1),
    .lane_rst_n3      (1'b1),
    .lane0_data       (32'd0),
    .lane0_valid      (1'b0),
    .lane0_marker     (1'b0),
    .lane1_data       (32'd0),
    .lane1_valid      (1'b0),
    .lane1_marker     (1'b0),
    .lane2_data       (32'd0),
    .lane2_valid      (1'b0),
    .lane2_marker     (1'b0),
    .lane3_data       (32'd0),
    .lane3_valid      (1'b0),
    .lane3_marker     (1'b0),
    .s_axis_c0_tdata  (32'd0),
    .s_axis_c0_tvalid (1'b0),
    .s_axis_c0_tready (),
    .s_axis_c1_tdata  (32'd0),
    .s_axis_c1_tvalid (1'b0),
    .s_axis_c1_tready (),
    .s_axis_c2_tdata  (32'd0),
    .s_axis_c2_tvalid (1'b0),
    .s_axis_c2_tready (),
    .s_axis_c3_tdata  (32'd0),
    .s_axis_c3_tvalid (1'b0),
    .s_axis_c3_tready (),
    .m_axis_c0_tdata  (),
    .m_axis_c0_tvalid (),
    .m_axis_c0_tready (1'b1),
    .m_axis_c1_tdata  (),
    .m_axis_c1_tvalid (),
    .m_axis_c1_tready (1'b1),
    .m_axis_c2_tdata  (),
    .m_axis_c2_tvalid (),
    .m_axis_c2_tready (1'b1),
    .m_axis_c3_tdata  (),
    .m_axis_c3_tvalid (),
    .m_axis_c3_tready (1'b1),
    .reg_req          (1'b0),
    .reg_we           (1'b0),
    .reg_addr         (16'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (),
    .reg_rdata        (),
    .reg_irq          (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  logic [CHAINS-1:0] shifted [];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  string chains_file;
  int random_bits;
  int seed;
  int longest;
  int cycles;
  int failed;

  // Read the chain table
  task automatic read_chains();
    int file;
    int chain;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", chains_file);
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || listed[chain]) begin
        $fatal(1, "scan: bad line in %s: chain %0d, %0d flops", chains_file, chain, flops);
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = parity[0];
    end
    $fclose(file);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $fatal(1, "scan: chain %0d is missing from %s", chain, chains_file);
      end
    end
  endtask

  // Compare each chain's output with the bit shifted in its length ago
  task automatic check_outputs(int cycle);
    logic want;
    foreach (length[chain]) begin
      if (cycle >= length[chain] - 1) begin
        want = shifted[cycle - length[chain] + 1][chain] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== want) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("random_bits=%d", random_bits)) begin
      random_bits = 2048;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_chains();

    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + 8 * PATTERN_REPEATS + random_bits;
    shifted = new[cycles];
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles at 100 MHz (seed %0d)",
             CHAINS, longest, cycles, seed);

    // Let the clock gates open before the first shift
    repeat (4) @(negedge clock);

    // Shift the fixed pattern and then random bits into every chain
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < 8 * PATTERN_REPEATS) begin
        scan_in = {CHAINS{PATTERN[7 - cycle % 8]}};
      end else begin
        foreach (length[chain]) begin
          scan_in[chain] = 1'($urandom());
        end
      end
      shifted[cycle] = scan_in;
      @(posedge clock);
      @(negedge clock);
      check_outputs(cycle);
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    foreach (length[chain]) begin
      if (mismatches[chain] == 0 && checked[chain] > 0) begin
        $display("scan: chain %0d: %0d flops, scan_out %0s, %0d bits checked: PASS", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", checked[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d: %0d flops, scan_out %0s, %0d bits checked, %0d mismatches from cycle %0d: FAIL",
                 chain, length[chain], inverted[chain] ? "inverted" : "true", checked[chain],
                 mismatches[chain], first_mismatch[chain]);
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $fatal(1, "scan: %0d chains failed the shift", failed);
    end
    $finish;
  end

endmodule
