// Basis builder beside release 1.2's
module basis_compare (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        start,
  input logic [31:0] x,
  input logic [3:0]  gain0,
  input logic [3:0]  gain1,
  input logic [31:0] b0,
  input logic [31:0] b1,
  input logic [31:0] sample
);

  logic [31:0] release_b0;
  logic [31:0] release_b1;
  logic [31:0] release_sample;

  dpd_basis_release12 u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .x           (x),
    .gain0       (gain0),
    .gain1       (gain1),
    .b0          (release_b0),
    .b1          (release_b1),
    .sample      (release_sample)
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
    if (b0 !== release_b0) begin
      differ("b0", $sformatf("%h", b0), $sformatf("%h", release_b0));
    end
    if (b1 !== release_b1) begin
      differ("b1", $sformatf("%h", b1), $sformatf("%h", release_b1));
    end
    if (sample !== release_sample) begin
      differ("sample", $sformatf("%h", sample), $sformatf("%h", release_sample));
    end
  end

  final begin
    $display("units: %s compared %0d cycles, %0d differences", unit, cycles, differences);
  end

endmodule
