// Configuration and status registers
module dpd_regs
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Access from the bridge
  input  logic        access,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // Status events and levels
  input  logic [3:0]  lane_lost,
  input  logic [1:0]  res_overflow,
  input  logic [1:0]  capture_done,
  input  logic [1:0]  swap_done,
  input  logic        slip,
  input  logic        aligned,
  input  logic        frozen,
  input  logic [1:0]  bank_ready,
  input  logic [1:0]  active_page,
  output logic        irq,

  // Counters
  input  logic [31:0] tx_count,
  input  logic [31:0] s_base,
  input  logic [31:0] release_cycle,
  input  logic [31:0] sweep_count [2],

  // Control and commands
  output logic [1:0]  lms_enable,
  output logic [1:0]  swap_command,
  output logic [1:0]  capture_arm,
  output logic        lane_restart,

  // LMS and deskew configuration
  output logic [4:0]  mu [2],
  output logic [7:0]  swap_sweeps [2],
  output logic [3:0]  marker_log2,
  output logic [12:0] marker_phase,
  output logic [6:0]  loop_delay [4],
  output logic [31:0] rotation [4],

  // Datapath configuration
  output logic [3:0]  term_gain [4][4],
  output logic [1:0]  source_a [8],
  output logic [1:0]  source_c [8],
  output logic [31:0] frequency [8],

  // Coefficient bank windows
  output logic [1:0]  bank_req,
  output logic        bank_write,
  output logic [7:0]  bank_offset,
  output logic [31:0] bank_wdata,
  input  logic [1:0]  bank_ack,
  input  logic [31:0] bank_rdata [2],

  // Capture windows
  output logic [1:0]  capture_req,
  output logic [7:0]  capture_offset,
  input  logic [1:0]  capture_ack,
  input  logic [31:0] capture_rdata [2]
);

  localparam int STICKY_BITS = 11;

  logic [STICKY_BITS-1:0] sticky;
  logic [STICKY_BITS-1:0] sticky_set;
  logic [STICKY_BITS-1:0] irq_mask;
  logic [31:0]            read_value;
  logic                   write_strobe;
  logic [1:0]             bank_window;
  logic [1:0]             capture_window;
  logic                   waits;
  logic [3:0]             clamped_log2;

  // Windows that answer later
  assign bank_window[0] = access_addr[15:8] == 8'h10;
  assign bank_window[1] = access_addr[15:8] == 8'h11;
  assign capture_window[0] = access_addr[15:8] == 8'h20;
  assign capture_window[1] = access_addr[15:8] == 8'h21;
  assign waits = |bank_window || (|capture_window && !access_write);

  assign bank_req = access ? bank_window : 2'b0;
  assign bank_write = access_write;
  assign bank_offset = access_addr[7:0];
  assign bank_wdata = access_wdata;
  assign capture_req = (access && !access_write) ? capture_window : 2'b0;
  assign capture_offset = access_addr[7:0];

  assign write_strobe = access && access_write;

  // Clamp the marker period
  always_comb begin
    if (access_wdata[3:0] < 4'd5) begin
      clamped_log2 = 4'd5;
    end else if (access_wdata[3:0] > 4'd12) begin
      clamped_log2 = 4'd12;
    end else begin
      clamped_log2 = access_wdata[3:0];
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_enable <= '0;
      irq_mask <= '0;
      mu[0] <= 5'd16;
      mu[1] <= 5'd16;
      swap_sweeps[0] <= '0;
      swap_sweeps[1] <= '0;
      marker_log2 <= 4'd10;
      marker_phase <= '0;
      for (int k = 0; k < 4; k++) begin
        loop_delay[k] <= '0;
        rotation[k] <= 32'h0000_7FFF;
        for (int b = 0; b < 4; b++) begin
          term_gain[k][b] <= '0;
        end
        source_a[2*k] <= 2'(k);
        source_c[2*k] <= 2'(k ^ 1);
        source_a[2*k+1] <= 2'(k ^ 1);
        source_c[2*k+1] <= 2'(k);
      end
      for (int t = 0; t < 8; t++) begin
        frequency[t] <= '0;
      end
    end else if (write_strobe) begin
      case (access_addr) inside
        16'h0001: lms_enable <= access_wdata[1:0];
        16'h0004: irq_mask <= access_wdata[STICKY_BITS-1:0];
        16'h0005: begin
          mu[0] <= access_wdata[4:0];
          mu[1] <= access_wdata[12:8];
          swap_sweeps[0] <= access_wdata[23:16];
          swap_sweeps[1] <= access_wdata[31:24];
        end
        16'h0006: marker_log2 <= clamped_log2;
        16'h0007: marker_phase <= access_wdata[12:0];
        [16'h0008:16'h000B]: loop_delay[access_addr[1:0]] <= access_wdata[6:0];
        [16'h000C:16'h000F]: rotation[access_addr[1:0]] <= access_wdata;
        [16'h0010:16'h001F]: term_gain[access_addr[3:2]][access_addr[1:0]] <= access_wdata[3:0];
        [16'h0020:16'h0027]: begin
          source_a[access_addr[2:0]] <= access_wdata[1:0];
          source_c[access_addr[2:0]] <= access_wdata[5:4];
        end
        [16'h0028:16'h002F]: frequency[access_addr[2:0]] <= access_wdata;
        default: ;
      endcase
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_command <= '0;
      capture_arm <= '0;
      lane_restart <= 1'b0;
    end else begin
      swap_command <= '0;
      capture_arm <= '0;
      lane_restart <= 1'b0;
      if (write_strobe && access_addr == 16'h0002) begin
        swap_command <= access_wdata[1:0];
        capture_arm <= access_wdata[3:2];
        lane_restart <= access_wdata[4];
      end
    end
  end

  // Sticky status, a new event wins over a clear in the same cycle
  assign sticky_set = {slip, swap_done, capture_done, res_overflow, lane_lost};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else if (write_strobe && access_addr == 16'h0003) begin
      sticky <= (sticky & ~access_wdata[STICKY_BITS-1:0]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(sticky & irq_mask);
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (access_addr) inside
      16'h0000: read_value = {16'h4B44, 8'h01, 8'(TAPS)};
      16'h0001: read_value = {30'b0, lms_enable};
      16'h0003: read_value = {10'b0, active_page, bank_ready, frozen, aligned, 5'b0, sticky};
      16'h0004: read_value = {21'b0, irq_mask};
      16'h0005: read_value = {swap_sweeps[1], swap_sweeps[0], 3'b0, mu[1], 3'b0, mu[0]};
      16'h0006: read_value = {28'b0, marker_log2};
      16'h0007: read_value = {19'b0, marker_phase};
      [16'h0008:16'h000B]: read_value = {25'b0, loop_delay[access_addr[1:0]]};
      [16'h000C:16'h000F]: read_value = rotation[access_addr[1:0]];
      [16'h0010:16'h001F]: read_value = {28'b0, term_gain[access_addr[3:2]][access_addr[1:0]]};
      [16'h0020:16'h0027]: read_value = {26'b0, source_c[access_addr[2:0]], 2'b0, source_a[access_addr[2:0]]};
      [16'h0028:16'h002F]: read_value = frequency[access_addr[2:0]];
      16'h0030: read_value = tx_count;
      16'h0031: read_value = s_base;
      16'h0032: read_value = release_cycle;
      16'h0033: read_value = sweep_count[0];
      16'h0034: read_value = sweep_count[1];
      default: ;
    endcase
  end

  // Answer at once, or when the bank or capture window answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access && !waits) || |bank_ack || |capture_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !waits) begin
      access_rdata <= access_write ? '0 : read_value;
    end else if (bank_ack[0]) begin
      access_rdata <= access_write ? '0 : bank_rdata[0];
    end else if (bank_ack[1]) begin
      access_rdata <= access_write ? '0 : bank_rdata[1];
    end else if (capture_ack[0]) begin
      access_rdata <= capture_rdata[0];
    end else if (capture_ack[1]) begin
      access_rdata <= capture_rdata[1];
    end
  end

endmodule
