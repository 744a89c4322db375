// Injector beside release 1.2's
module inject_compare #(
  parameter int CARRIER = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        start,
  input logic [31:0] sample,
  input logic [31:0] b0,
  input logic [31:0] b1,
  input logic [31:0] b2,
  input logic [31:0] b3,
  input logic        coef_we,
  input logic [5:0]  coef_addr,
  input logic [31:0] coef_data,
  input logic        coef_switch,
  input logic        out_valid,
  input logic [31:0] out_data,
  input logic        hist_valid,
  input logic [31:0] hist_count,
  input logic [63:0] hist_self,
  input logic [63:0] hist_cross
);

  logic        release_out_valid;
  logic [31:0] release_out_data;
  logic        release_hist_valid;
  logic [31:0] release_hist_count;
  logic [63:0] release_hist_self;
  logic [63:0] release_hist_cross;

  dpd_inject_release12 #(
    .CARRIER (CARRIER)
  ) u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .sample      (sample),
    .b0          (b0),
    .b1          (b1),
    .b2          (b2),
    .b3          (b3),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_switch (coef_switch),
    .out_valid   (release_out_valid),
    .out_data    (release_out_data),
    .hist_valid  (release_hist_valid),
    .hist_count  (release_hist_count),
    .hist_self   (release_hist_self),
    .hist_cross  (release_hist_cross)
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
    if (out_valid !== release_out_valid) begin
      differ("out_valid", $sformatf("%b", out_valid), $sformatf("%b", release_out_valid));
    end
    if (out_data !== release_out_data) begin
      differ("out_data", $sformatf("%h", out_data), $sformatf("%h", release_out_data));
    end
    if (hist_valid !== release_hist_valid) begin
      differ("hist_valid", $sformatf("%b", hist_valid), $sformatf("%b", release_hist_valid));
    end
    if (hist_count !== release_hist_count) begin
      differ("hist_count", $sformatf("%h", hist_count), $sformatf("%h", release_hist_count));
    end
    if (hist_self !== release_hist_self) begin
      differ("hist_self", $sformatf("%h", hist_self), $sformatf("%h", release_hist_self));
    end
    if (hist_cross !== release_hist_cross) begin
      differ("hist_cross", $sformatf("%h", hist_cross), $sformatf("%h", release_hist_cross));
    end
  end

  final begin
    $display("units: %s compared %0d cycles, %0d differences", unit, cycles, differences);
  end

endmodule
