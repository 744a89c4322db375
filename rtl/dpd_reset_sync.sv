// Reset synchronizer
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic release_stage1;
  logic release_stage2;
  logic hold_stage1;
  logic hold_stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Carry the reset to the synchronous logic through two plain stages.
  // The asynchronous assertion then reaches only the port gates, never a data pin.
  always_ff @(posedge clk) begin
    hold_stage1 <= release_stage2;
    hold_stage2 <= hold_stage1;
  end

  // Pass the port reset straight through in test mode; the plain stages are scan flops,
  // so the chains already control the synchronous reset
  assign rst_out_n = test_mode ? rst_in_n : release_stage2;

  // The asynchronously cleared stage, for a synchronizer in another domain that must see the
  // assertion before the data written behind it
  assign rst_early_n = release_stage2;
  assign rst_sync_n = hold_stage2;

endmodule
