// Residual capture buffer
module dpd_capture
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Released pairs of the band
  input  logic        arm,
  input  logic        restart,
  input  logic        pair_valid,
  input  logic [31:0] pair_lo,
  input  logic [31:0] pair_hi,
  output logic        done,

  // Host read
  input  logic        read_req,
  input  logic [7:0]  read_addr,
  output logic        read_ack,
  output logic [31:0] read_data
);

  logic        capturing;
  logic [6:0]  pair_index;
  logic        write_lo;
  logic        write_hi;
  logic [31:0] hi_word;
  logic [6:0]  hi_index;
  logic        pending;
  logic [7:0]  pending_addr;
  logic        grant;
  logic        ram_req;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;

  // Entry 2i takes the low lane and 2i+1 the high lane, one cycle apart
  assign write_lo = capturing && pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      pair_index <= '0;
      write_hi <= 1'b0;
      done <= 1'b0;
    end else begin
      write_hi <= write_lo;
      done <= write_hi && hi_index == 7'h7F && !capturing;
      if (arm) begin
        capturing <= 1'b1;
        pair_index <= '0;
      end else begin
        if (write_lo) begin
          pair_index <= pair_index + 1'b1;
          if (pair_index == 7'h7F) begin
            capturing <= 1'b0;
          end
        end
        // A new alignment starts the capture again at entry 0; a pair released before it still counts
        if (restart) begin
          pair_index <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_lo) begin
      hi_word <= pair_hi;
      hi_index <= pair_index;
    end
  end

  // Hold a host read until a cycle with no capture write
  assign grant = pending && !write_lo && !write_hi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (read_req) begin
      pending <= 1'b1;
    end else if (grant) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      pending_addr <= read_addr;
    end
  end

  // Port selection
  assign ram_req = write_lo || write_hi || grant;

  always_comb begin
    if (write_lo) begin
      ram_addr = {pair_index, 1'b0};
      ram_wdata = pair_lo;
    end else if (write_hi) begin
      ram_addr = {hi_index, 1'b1};
      ram_wdata = hi_word;
    end else begin
      ram_addr = pending_addr;
      ram_wdata = hi_word;
    end
  end

  // Macro with input and output registers
  dpd_sram_sp #(
    .WORDS           (256),
    .WIDTH           (32),
    .INPUT_PIPELINE  (1'b1),
    .OUTPUT_PIPELINE (1'b1)
  ) u_ram (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (ram_req),
    .write  (write_lo || write_hi),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (read_data),
    .rvalid (read_ack)
  );

endmodule
