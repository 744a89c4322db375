// Unknown control outputs after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CARRIERS = 4;
  localparam int SETTLE_CFG_CYCLES = 4;
  localparam int WATCH_CORE_CYCLES = 400;
  localparam int ACK_TIMEOUT_CFG_CYCLES = 64;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] IRQ_MASK_ADDRESS = 16'h0004;
  localparam logic [31:0] IRQ_MASK_VALUE = 32'h0000_07FF;

  // Run the clocks at their nominal rates, the lanes slightly apart
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  always #0.471 core_clk = ~core_clk;
  always #4.0 cfg_clk = ~cfg_clk;
  always #2.034 lane_clk[0] = ~lane_clk[0];
  always #2.035 lane_clk[1] = ~lane_clk[1];
  always #2.033 lane_clk[2] = ~lane_clk[2];
  always #2.036 lane_clk[3] = ~lane_clk[3];

  // Apply every reset from the start unless +skip_reset names one
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [CARRIERS-1:0] s_tready;
  wire [CARRIERS-1:0] m_tvalid;
  wire [31:0] m_tdata [CARRIERS];
  wire [20:0] scan_out;

  keflavik_dpd dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .lane_clk0        (lane_clk[0]),
    .lane_clk1        (lane_clk[1]),
    .lane_clk2        (lane_clk[2]),
    .lane_clk3        (lane_clk[3]),
    .lane_rst_n0      (lane_rst_n[0]),
    .lane_rst_n1      (lane_rst_n[1]),
    .lane_rst_n2      (lane_rst_n[2]),
    .lane_rst_n3      (lane_rst_n[3]),
    .lane0_data       (32'd0),
    .lane0_valid      (1'b0),
    .lane0_marker     (1'b0),
    .lane1_data       (32'd0),
    .lane1_valid      (1'b0),
    .lane1_marker     (1'b0),
    .lane2_data       (32'd0),
    .lane2_valid      (1'b0),
    .lane2_marker     (1'b0),
    .lane3_data       (32'd0),
    .lane3_valid      (1'b0),
    .lane3_marker     (1'b0),
    .s_axis_c0_tdata  (32'd0),
    .s_axis_c0_tvalid (1'b0),
    .s_axis_c0_tready (s_tready[0]),
    .s_axis_c1_tdata  (32'd0),
    .s_axis_c1_tvalid (1'b0),
    .s_axis_c1_tready (s_tready[1]),
    .s_axis_c2_tdata  (32'd0),
    .s_axis_c2_tvalid (1'b0),
    .s_axis_c2_tready (s_tready[2]),
    .s_axis_c3_tdata  (32'd0),
    .s_axis_c3_tvalid (1'b0),
    .s_axis_c3_tready (s_tready[3]),
    .m_axis_c0_tdata  (m_tdata[0]),
    .m_axis_c0_tvalid (m_tvalid[0]),
    .m_axis_c0_tready (1'b1),
    .m_axis_c1_tdata  (m_tdata[1]),
    .m_axis_c1_tvalid (m_tvalid[1]),
    .m_axis_c1_tready (1'b1),
    .m_axis_c2_tdata  (m_tdata[2]),
    .m_axis_c2_tvalid (m_tvalid[2]),
    .m_axis_c2_tready (1'b1),
    .m_axis_c3_tdata  (m_tdata[3]),
    .m_axis_c3_tvalid (m_tvalid[3]),
    .m_axis_c3_tready (1'b1),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (21'd0),
    .scan_out         (scan_out)
  );

  bit checking = 1'b0;
  int unknowns = 0;
  int errors = 0;
  int samples = 0;
  string skipped = "";

  // Report one unknown control output
  task automatic unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("xcheck: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Sample the carrier controls on the core clock
  always @(posedge core_clk) begin
    if (checking) begin
      samples++;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if ($isunknown(s_tready[carrier])) unknown($sformatf("s_axis_c%0d_tready", carrier), s_tready[carrier]);
        if ($isunknown(m_tvalid[carrier])) unknown($sformatf("m_axis_c%0d_tvalid", carrier), m_tvalid[carrier]);
      end
    end
  end

  // Sample the register port controls on the register clock
  always @(posedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) unknown("reg_ack", reg_ack);
      if ($isunknown(reg_irq)) unknown("reg_irq", reg_irq);
    end
  end

  // Run one register access through the four-phase handshake
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CFG_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("xcheck: no acknowledge within %0d cfg_clk cycles for address 0x%04h", waited, address);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_CFG_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("xcheck: acknowledge still %b %0d cfg_clk cycles after the request fell", reg_ack, waited);
    end
  endtask

  initial begin
    logic [31:0] read_data;

    if ($value$plusargs("skip_reset=%s", skipped)) begin
      $display("xcheck: leaving %s unapplied", skipped);
    end
    case (skipped)
      "": ;
      "core_rst_n": core_rst_n = 1'b1;
      "cfg_rst_n": cfg_rst_n = 1'b1;
      "lane_rst_n0": lane_rst_n[0] = 1'b1;
      "lane_rst_n1": lane_rst_n[1] = 1'b1;
      "lane_rst_n2": lane_rst_n[2] = 1'b1;
      "lane_rst_n3": lane_rst_n[3] = 1'b1;
      default: $fatal(1, "xcheck: no reset named %s", skipped);
    endcase

    // Hold every reset for eight cfg_clk cycles, more than three of every clock
    $display("xcheck: resets applied");
    repeat (8) @(posedge cfg_clk);
    #1.3;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    lane_rst_n = '1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Watch the controls from a few cycles after the release
    // reg_irq is defined only from the third cfg_clk edge after the release, so the watch starts at the fourth.
    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    checking = 1'b1;
    $display("xcheck: watching the control outputs from %0.3f ns", $realtime);
    repeat (WATCH_CORE_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d core cycles watched, %0d unknown samples", samples, unknowns);

    // Write and read back a register, then read the identifier
    $display("xcheck: writing IRQ_MASK 0x%08h", IRQ_MASK_VALUE);
    access(1'b1, IRQ_MASK_ADDRESS, IRQ_MASK_VALUE, read_data);
    access(1'b0, IRQ_MASK_ADDRESS, '0, read_data);
    $display("xcheck: read IRQ_MASK 0x%08h", read_data);
    if (read_data !== IRQ_MASK_VALUE) begin
      errors++;
      $display("xcheck: IRQ_MASK reads 0x%08h, expected 0x%08h", read_data, IRQ_MASK_VALUE);
    end
    access(1'b0, ID_ADDRESS, '0, read_data);
    $display("xcheck: read ID 0x%08h", read_data);
    if ($isunknown(read_data) || read_data[31:16] !== 16'h4B44) begin
      errors++;
      $display("xcheck: ID reads 0x%08h, expected 0x4b44 in its upper half", read_data);
    end
    repeat (WATCH_CORE_CYCLES / 4) @(posedge core_clk);

    // Report the result
    $display("xcheck: %0d core cycles watched, %0d unknown samples, %0d access errors", samples, unknowns, errors);
    if (unknowns == 0 && errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
      $fatal(1, "xcheck: %0d unknown control samples, %0d access errors", unknowns, errors);
    end
    $finish;
  end

endmodule
