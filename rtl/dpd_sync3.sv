// Three-flop level synchronizer
module dpd_sync3 #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;

  // First stage takes the foreign level with no logic in front, so its max-delay bound covers the wire alone
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
  end

  // Second and third stages, for a level sampled at a fixed phase, which needs two cycles to resolve
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage2 <= RESET_VALUE;
      sync_stage3 <= RESET_VALUE;
    end else begin
      sync_stage2 <= sync_stage1;
      sync_stage3 <= sync_stage2;
    end
  end

  assign q = sync_stage3;

endmodule
