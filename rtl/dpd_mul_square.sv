// Signed squarer, first stage
module dpd_mul_square #(
  parameter int WIDTH = 16
) (
  input  logic                      clk,
  input  logic signed [WIDTH-1:0]   a,
  output logic        [2*WIDTH-2:0] square
);

  // Register the whole square, which fits 2 * WIDTH - 1 bits unsigned; a squarer has about
  // half the partial products of a multiplier and completes within the stage
  always_ff @(posedge clk) begin
    square <= a * a;
  end

endmodule
