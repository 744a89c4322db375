// Crossband mixer beside release 1.2's
module mixer_compare (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        start,
  input logic [31:0] x [4],
  input logic [1:0]  src_a [8],
  input logic [1:0]  src_c [8],
  input logic [31:0] freq [8],
  input logic [3:0]  gain [8],
  input logic [31:0] b2 [4],
  input logic [31:0] b3 [4]
);

  logic [31:0] release_b2 [4];
  logic [31:0] release_b3 [4];

  dpd_xmix_release12 u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .x           (x),
    .src_a       (src_a),
    .src_c       (src_c),
    .freq        (freq),
    .gain        (gain),
    .b2          (release_b2),
    .b3          (release_b3)
  );

  longint cycles = 0;
  longint differences = 0;
  string  unit;

  initial begin
    unit = $sformatf("%m");
  end

  function automatic void differ(input string name, input string value, input string released);
    differences += 1;
    if (differences <= 10) begin
      $error("units: %s: %s is %s where release 1.2 gives %s at %0t", unit, name, value, released, $realtime);
    end
  endfunction

  // Compare every output at each falling edge
  always @(negedge clk) begin
    cycles += 1;
    for (int k = 0; k < 4; k++) begin
      if (b2[k] !== release_b2[k]) begin
        differ($sformatf("b2[%0d]", k), $sformatf("%h", b2[k]), $sformatf("%h", release_b2[k]));
      end
      if (b3[k] !== release_b3[k]) begin
        differ($sformatf("b3[%0d]", k), $sformatf("%h", b3[k]), $sformatf("%h", release_b3[k]));
      end
    end
  end

  final begin
    $display("units: %s compared %0d cycles, %0d differences", unit, cycles, differences);
  end

endmodule
