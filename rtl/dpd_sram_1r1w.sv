// One-read one-write SRAM wrapper
module dpd_sram_1r1w #(
  parameter int WORDS = 128,
  parameter int WIDTH = 64,
  parameter bit OUTPUT_PIPELINE = 1'b1,
  localparam int ADDR_WIDTH = $clog2(WORDS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  read,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_valid,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [WIDTH-1:0]      write_data,
  input  logic [WIDTH-1:0]      write_mask
);

  // Both ports run on one clock. A read of the word written at the same edge is not transparent
  // (Synthesis memory cell parameters, section MemoryParams: RD_TRANSPARENCY_MASK clear, the bit of
  // RD_COLLISION_X_MASK set), so callers never read a word with a write to it in flight.
  logic [WIDTH-1:0] macro_rdata;
  logic             macro_rvalid;

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (macro_rdata),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Track the read in the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_rvalid <= 1'b0;
    end else begin
      macro_rvalid <= read;
    end
  end

  // Read register, loaded only by a read (Two-clock RAM wrapper, section Generics: EnableOutputPipeline)
  if (OUTPUT_PIPELINE) begin : g_output_pipeline
    always_ff @(posedge clk) begin
      if (macro_rvalid) begin
        read_data <= macro_rdata;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= macro_rvalid;
      end
    end
  end else begin : g_output_direct
    assign read_data = macro_rdata;
    assign read_valid = macro_rvalid;
  end

endmodule
