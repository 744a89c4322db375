// Split signed multiplier, first stage
module dpd_mul_split #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int LOW_WIDTH = 8
) (
  input  logic                                        clk,
  input  logic signed [A_WIDTH-1:0]                   a,
  input  logic signed [B_WIDTH-1:0]                   b,
  output logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high,
  output logic signed [A_WIDTH+LOW_WIDTH-1:0]         low
);

  // Split b into a signed upper part and an unsigned lower part
  logic signed [B_WIDTH-LOW_WIDTH-1:0] b_high;
  logic signed [LOW_WIDTH:0]           b_low;

  assign b_high = b[B_WIDTH-1:LOW_WIDTH];
  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};

  // Register both partial products; a * b = (high << LOW_WIDTH) + low
  always_ff @(posedge clk) begin
    high <= a * b_high;
    low <= a * b_low;
  end

endmodule
