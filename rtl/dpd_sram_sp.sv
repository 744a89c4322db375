// Single-port SRAM wrapper
module dpd_sram_sp #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64,
  parameter bit INPUT_PIPELINE = 1'b1,
  parameter bit OUTPUT_PIPELINE = 1'b1,
  localparam int ADDR_WIDTH = $clog2(WORDS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [WIDTH-1:0]      wdata,
  output logic [WIDTH-1:0]      rdata,
  output logic                  rvalid
);

  // The pipeline options and their read latency follow Two-clock RAM wrapper, section Generics
  // (EnableInputPipeline, EnableOutputPipeline), so every macro pin is driven by or drives a flop.
  logic                  macro_ce;
  logic                  macro_we;
  logic [ADDR_WIDTH-1:0] macro_addr;
  logic [WIDTH-1:0]      macro_wdata;
  logic [WIDTH-1:0]      macro_rdata;
  logic                  macro_rvalid;

  // Input registers
  if (INPUT_PIPELINE) begin : g_input_pipeline
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce <= 1'b0;
        macro_we <= 1'b0;
      end else begin
        macro_ce <= req;
        macro_we <= req & write;
      end
    end

    always_ff @(posedge clk) begin
      if (req) begin
        macro_addr <= addr;
        macro_wdata <= wdata;
      end
    end
  end else begin : g_input_direct
    assign macro_ce = req;
    assign macro_we = req & write;
    assign macro_addr = addr;
    assign macro_wdata = wdata;
  end

  // Track the read in the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_rvalid <= 1'b0;
    end else begin
      macro_rvalid <= macro_ce & ~macro_we;
    end
  end

  // Macro
  if (WIDTH == 64) begin : g_macro_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end else begin : g_macro_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (macro_rdata)
    );
  end

  // Output register holds the last read word until the next read
  if (OUTPUT_PIPELINE) begin : g_output_pipeline
    always_ff @(posedge clk) begin
      if (macro_rvalid) begin
        rdata <= macro_rdata;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rvalid <= 1'b0;
      end else begin
        rvalid <= macro_rvalid;
      end
    end
  end else begin : g_output_direct
    assign rdata = macro_rdata;
    assign rvalid = macro_rvalid;
  end

endmodule
