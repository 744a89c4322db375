// Basis delay line
module dpd_delay
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Basis history from the injector
  input  logic        hist_valid,
  input  logic [31:0] hist_count,
  input  logic [63:0] hist_self,
  input  logic [63:0] hist_cross,

  // LMS read
  input  logic        read_req,
  input  logic [31:0] read_sample,
  input  logic        read_word,
  output logic [63:0] read_data,
  output logic        read_fresh
);

  logic        write_cross;
  logic [6:0]  cross_index;
  logic [31:0] cross_count;
  logic [63:0] cross_word;
  logic [31:0] written;
  logic        pending;
  logic [31:0] pending_sample;
  logic        pending_word;
  logic        grant;
  logic        writing;
  logic        ram_req;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [31:0] age;
  logic [7:0]  window;
  logic        age_fresh;
  logic        read_valid;

  // Hold the cross word for the cycle after the self word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_cross <= 1'b0;
    end else begin
      write_cross <= hist_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_valid) begin
      cross_index <= hist_count[6:0];
      cross_count <= hist_count;
      cross_word <= hist_cross;
    end
  end

  // Count samples written since reset, as the last sample plus one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (write_cross) begin
      written <= cross_count + 1'b1;
    end
  end

  // Hold one read until a cycle with no write
  assign writing = hist_valid || write_cross;
  assign grant = pending && !writing;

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
      pending_sample <= read_sample;
      pending_word <= read_word;
    end
  end

  // Port selection
  assign ram_req = writing || grant;

  always_comb begin
    if (hist_valid) begin
      ram_addr = {hist_count[6:0], 1'b0};
      ram_wdata = hist_self;
    end else if (write_cross) begin
      ram_addr = {cross_index, 1'b1};
      ram_wdata = cross_word;
    end else begin
      ram_addr = {pending_sample[6:0], pending_word};
      ram_wdata = cross_word;
    end
  end

  // Macro with input and output registers
  dpd_sram_sp #(
    .WORDS           (256),
    .WIDTH           (64),
    .INPUT_PIPELINE  (1'b1),
    .OUTPUT_PIPELINE (1'b1)
  ) u_ram (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (ram_req),
    .write  (writing),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (read_data),
    .rvalid (read_valid)
  );

  // Age of the sample at the grant, then the window test, in step with the read
  always_ff @(posedge clk) begin
    if (grant) begin
      age <= written + ~pending_sample;
      window <= (written > 32'd128) ? 8'd128 : written[7:0];
    end
  end

  assign age_fresh = age[31:8] == '0 && age[7:0] < window;

  // Flag follows the word by a cycle, which the engine allows for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fresh <= 1'b0;
    end else if (read_valid) begin
      read_fresh <= age_fresh;
    end
  end

endmodule
