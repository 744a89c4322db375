// Keflavik-DPD top level
module keflavik_dpd
  import dpd_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,

  // Residual lanes
  input  logic [31:0] lane0_data,
  input  logic        lane0_valid,
  input  logic        lane0_marker,
  input  logic [31:0] lane1_data,
  input  logic        lane1_valid,
  input  logic        lane1_marker,
  input  logic [31:0] lane2_data,
  input  logic        lane2_valid,
  input  logic        lane2_marker,
  input  logic [31:0] lane3_data,
  input  logic        lane3_valid,
  input  logic        lane3_marker,

  // Carrier inputs
  input  logic [31:0] s_axis_c0_tdata,
  input  logic        s_axis_c0_tvalid,
  output logic        s_axis_c0_tready,
  input  logic [31:0] s_axis_c1_tdata,
  input  logic        s_axis_c1_tvalid,
  output logic        s_axis_c1_tready,
  input  logic [31:0] s_axis_c2_tdata,
  input  logic        s_axis_c2_tvalid,
  output logic        s_axis_c2_tready,
  input  logic [31:0] s_axis_c3_tdata,
  input  logic        s_axis_c3_tvalid,
  output logic        s_axis_c3_tready,

  // Carrier outputs
  output logic [31:0] m_axis_c0_tdata,
  output logic        m_axis_c0_tvalid,
  input  logic        m_axis_c0_tready,
  output logic [31:0] m_axis_c1_tdata,
  output logic        m_axis_c1_tvalid,
  input  logic        m_axis_c1_tready,
  output logic [31:0] m_axis_c2_tdata,
  output logic        m_axis_c2_tvalid,
  input  logic        m_axis_c2_tready,
  output logic [31:0] m_axis_c3_tdata,
  output logic        m_axis_c3_tvalid,
  input  logic        m_axis_c3_tready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic       core_reset_n;
  logic       core_gate_n;
  logic       cfg_reset_n;
  logic       cfg_gate_n;
  logic [3:0] lane_reset_n;
  logic [3:0] lane_early_n;
  logic [3:0] lane_core_reset_n;
  logic [3:0] lane_clk;
  logic [3:0] lane_rst_in_n;

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};

  // A core reset also stops every lane's writes
  assign lane_rst_in_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0} & {4{core_rst_n}};

  dpd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_gate_n),
    .rst_early_n(),
    .rst_sync_n (core_reset_n)
  );

  dpd_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n   (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (cfg_gate_n),
    .rst_early_n(),
    .rst_sync_n (cfg_reset_n)
  );

  // Each lane domain takes its own reset for its writes and the core reset for its pointers
  for (genvar k = 0; k < 4; k++) begin : g_lane_reset
    dpd_reset_sync u_lane_reset (
      .clk       (lane_clk[k]),
      .rst_in_n   (lane_rst_in_n[k]),
      .test_mode  (test_mode),
      .rst_out_n  (),
      .rst_early_n(lane_early_n[k]),
      .rst_sync_n (lane_reset_n[k])
    );

    dpd_reset_sync u_lane_core_reset (
      .clk       (lane_clk[k]),
      .rst_in_n   (core_rst_n),
      .test_mode  (test_mode),
      .rst_out_n  (),
      .rst_early_n(),
      .rst_sync_n (lane_core_reset_n[k])
    );
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Signals
  logic [31:0] lane_data [4];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_marker;
  logic [3:0]  head_valid;
  logic [31:0] head_data [4];
  logic [3:0]  head_marker;
  logic [3:0]  lane_flushing;
  logic [3:0]  lane_up;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_pop;
  logic        lane_flush;
  logic        lane_drain;

  logic [31:0] carrier_tdata [4];
  logic        carrier_tvalid [4];
  logic        carrier_tready [4];
  logic [31:0] output_tdata [4];
  logic [3:0]  output_tvalid;
  logic [3:0]  output_tready;
  logic        out_space [4];
  logic        slot_start;
  logic [31:0] slot_x [4];
  logic [31:0] tx_count;

  logic [31:0] basis_sample [4];
  logic [31:0] basis_b0 [4];
  logic [31:0] basis_b1 [4];
  logic [31:0] cross_b2 [4];
  logic [31:0] cross_b3 [4];
  logic [3:0]  inject_valid;
  logic [31:0] inject_data [4];

  logic [3:0]  hist_valid;
  logic [31:0] hist_count [4];
  logic [63:0] hist_self [4];
  logic [63:0] hist_cross [4];
  logic [3:0]  delay_req;
  logic [31:0] delay_sample [4];
  logic [1:0]  delay_word;
  logic [63:0] delay_data [4];
  logic [3:0]  delay_fresh;

  logic [1:0]  coef_we;
  logic [COEF_ADDR_WIDTH-1:0] coef_addr [2];
  logic [31:0] coef_data [2];
  logic [1:0]  coef_switch;

  logic        aligned;
  logic        frozen;
  logic [3:0]  lane_lost;
  logic        slip;
  logic [1:0]  res_overflow;
  logic [31:0] s_base;
  logic [31:0] release_cycle;
  logic        realign;
  logic [1:0]  pair_valid;
  logic [31:0] pair_lo [2];
  logic [31:0] pair_hi [2];
  logic [31:0] pair_base [2];
  logic [1:0]  pair_frozen;
  logic [1:0]  pair_pop;
  logic [1:0]  pair_room;
  logic        capture_valid;
  logic [31:0] capture_data [4];

  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        irq;
  logic        bridge_ack;

  logic [1:0]  lms_enable;
  logic [1:0]  swap_command;
  logic [1:0]  capture_arm;
  logic        lane_restart;
  logic [4:0]  mu [2];
  logic [7:0]  swap_sweeps [2];
  logic [3:0]  marker_log2;
  logic [12:0] marker_phase;
  logic [6:0]  loop_delay [4];
  logic [31:0] rotation [4];
  logic [3:0]  term_gain [4][4];
  logic [1:0]  source_a [8];
  logic [1:0]  source_c [8];
  logic [31:0] frequency [8];
  logic [3:0]  cross_gain [8];
  logic [1:0]  bank_req;
  logic        bank_write;
  logic [7:0]  bank_offset;
  logic [31:0] bank_wdata;
  logic [1:0]  bank_ack;
  logic [31:0] bank_rdata [2];
  logic [1:0]  capture_req;
  logic [7:0]  capture_offset;
  logic [1:0]  capture_ack;
  logic [31:0] capture_rdata [2];
  logic [1:0]  capture_done;
  logic [1:0]  swap_done;
  logic [1:0]  bank_ready;
  logic [1:0]  active_page;
  logic [31:0] sweep_count [2];

  // Lane receivers and deskew
  assign lane_data = '{lane0_data, lane1_data, lane2_data, lane3_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  dpd_lane_rx u_lane_rx0 (
    .lane_clk        (lane_clk0),
    .lane_rst_n      (lane_reset_n[0]),
    .lane_early_n    (lane_early_n[0]),
    .lane_core_rst_n (lane_core_reset_n[0]),
    .lane_data       (lane_data[0]),
    .lane_valid      (lane_valid[0]),
    .lane_marker     (lane_marker[0]),
    .test_enable     (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .flush           (lane_flush),
    .drain           (lane_drain),
    .pop             (lane_pop[0]),
    .head_valid      (head_valid[0]),
    .head_data       (head_data[0]),
    .head_marker     (head_marker[0]),
    .flushing        (lane_flushing[0]),
    .lane_up         (lane_up[0]),
    .overflow        (lane_overflow[0])
  );

  dpd_lane_rx u_lane_rx1 (
    .lane_clk        (lane_clk1),
    .lane_rst_n      (lane_reset_n[1]),
    .lane_early_n    (lane_early_n[1]),
    .lane_core_rst_n (lane_core_reset_n[1]),
    .lane_data       (lane_data[1]),
    .lane_valid      (lane_valid[1]),
    .lane_marker     (lane_marker[1]),
    .test_enable     (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .flush           (lane_flush),
    .drain           (lane_drain),
    .pop             (lane_pop[1]),
    .head_valid      (head_valid[1]),
    .head_data       (head_data[1]),
    .head_marker     (head_marker[1]),
    .flushing        (lane_flushing[1]),
    .lane_up         (lane_up[1]),
    .overflow        (lane_overflow[1])
  );

  dpd_lane_rx u_lane_rx2 (
    .lane_clk        (lane_clk2),
    .lane_rst_n      (lane_reset_n[2]),
    .lane_early_n    (lane_early_n[2]),
    .lane_core_rst_n (lane_core_reset_n[2]),
    .lane_data       (lane_data[2]),
    .lane_valid      (lane_valid[2]),
    .lane_marker     (lane_marker[2]),
    .test_enable     (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .flush           (lane_flush),
    .drain           (lane_drain),
    .pop             (lane_pop[2]),
    .head_valid      (head_valid[2]),
    .head_data       (head_data[2]),
    .head_marker     (head_marker[2]),
    .flushing        (lane_flushing[2]),
    .lane_up         (lane_up[2]),
    .overflow        (lane_overflow[2])
  );

  dpd_lane_rx u_lane_rx3 (
    .lane_clk        (lane_clk3),
    .lane_rst_n      (lane_reset_n[3]),
    .lane_early_n    (lane_early_n[3]),
    .lane_core_rst_n (lane_core_reset_n[3]),
    .lane_data       (lane_data[3]),
    .lane_valid      (lane_valid[3]),
    .lane_marker     (lane_marker[3]),
    .test_enable     (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .flush           (lane_flush),
    .drain           (lane_drain),
    .pop             (lane_pop[3]),
    .head_valid      (head_valid[3]),
    .head_data       (head_data[3]),
    .head_marker     (head_marker[3]),
    .flushing        (lane_flushing[3]),
    .lane_up         (lane_up[3]),
    .overflow        (lane_overflow[3])
  );

  dpd_deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_marker   (head_marker),
    .lane_flushing (lane_flushing),
    .lane_up       (lane_up),
    .lane_overflow (lane_overflow),
    .pop           (lane_pop),
    .flush         (lane_flush),
    .drain         (lane_drain),
    .marker_log2   (marker_log2),
    .marker_phase  (marker_phase),
    .restart       (lane_restart),
    .tx_count      (tx_count),
    .aligned       (aligned),
    .frozen        (frozen),
    .lane_lost     (lane_lost),
    .slip          (slip),
    .res_overflow  (res_overflow),
    .s_base        (s_base),
    .release_cycle (release_cycle),
    .realign       (realign),
    .pair_valid    (pair_valid),
    .pair_lo       (pair_lo),
    .pair_hi       (pair_hi),
    .pair_base     (pair_base),
    .pair_frozen   (pair_frozen),
    .pair_room     (pair_room),
    .pair_pop      (pair_pop),
    .capture_valid (capture_valid),
    .capture_data  (capture_data)
  );

  // Residual captures
  dpd_capture u_capture0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .arm        (capture_arm[0]),
    .restart    (realign),
    .pair_valid (capture_valid),
    .pair_lo    (capture_data[0]),
    .pair_hi    (capture_data[1]),
    .done       (capture_done[0]),
    .read_req   (capture_req[0]),
    .read_addr  (capture_offset),
    .read_ack   (capture_ack[0]),
    .read_data  (capture_rdata[0])
  );

  dpd_capture u_capture1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .arm        (capture_arm[1]),
    .restart    (realign),
    .pair_valid (capture_valid),
    .pair_lo    (capture_data[2]),
    .pair_hi    (capture_data[3]),
    .done       (capture_done[1]),
    .read_req   (capture_req[1]),
    .read_addr  (capture_offset),
    .read_ack   (capture_ack[1]),
    .read_data  (capture_rdata[1])
  );

  // Carrier datapath
  assign carrier_tdata = '{s_axis_c0_tdata, s_axis_c1_tdata, s_axis_c2_tdata, s_axis_c3_tdata};
  assign carrier_tvalid = '{s_axis_c0_tvalid, s_axis_c1_tvalid, s_axis_c2_tvalid, s_axis_c3_tvalid};
  assign output_tready = {m_axis_c3_tready, m_axis_c2_tready, m_axis_c1_tready, m_axis_c0_tready};

  dpd_slot u_slot (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .s_tdata     (carrier_tdata),
    .s_tvalid    (carrier_tvalid),
    .s_tready    (carrier_tready),
    .out_space   (out_space),
    .start       (slot_start),
    .x           (slot_x),
    .count       (),
    .tx_count    (tx_count)
  );

  dpd_basis u_basis0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .x           (slot_x[0]),
    .gain0       (term_gain[0][0]),
    .gain1       (term_gain[0][1]),
    .b0          (basis_b0[0]),
    .b1          (basis_b1[0]),
    .sample      (basis_sample[0])
  );

  dpd_basis u_basis1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .x           (slot_x[1]),
    .gain0       (term_gain[1][0]),
    .gain1       (term_gain[1][1]),
    .b0          (basis_b0[1]),
    .b1          (basis_b1[1]),
    .sample      (basis_sample[1])
  );

  dpd_basis u_basis2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .x           (slot_x[2]),
    .gain0       (term_gain[2][0]),
    .gain1       (term_gain[2][1]),
    .b0          (basis_b0[2]),
    .b1          (basis_b1[2]),
    .sample      (basis_sample[2])
  );

  dpd_basis u_basis3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .x           (slot_x[3]),
    .gain0       (term_gain[3][0]),
    .gain1       (term_gain[3][1]),
    .b0          (basis_b0[3]),
    .b1          (basis_b1[3]),
    .sample      (basis_sample[3])
  );

  // Gains of the cross terms, term 2k + j from TERM_GAIN k, 2 + j
  for (genvar k = 0; k < 4; k++) begin : g_cross_gain
    assign cross_gain[2*k] = term_gain[k][2];
    assign cross_gain[2*k+1] = term_gain[k][3];
  end

  dpd_xmix u_xmix (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .x           (slot_x),
    .src_a       (source_a),
    .src_c       (source_c),
    .freq        (frequency),
    .gain        (cross_gain),
    .b2          (cross_b2),
    .b3          (cross_b3)
  );

  dpd_inject #(.CARRIER(0)) u_inject0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .sample      (basis_sample[0]),
    .b0          (basis_b0[0]),
    .b1          (basis_b1[0]),
    .b2          (cross_b2[0]),
    .b3          (cross_b3[0]),
    .coef_we     (coef_we[0]),
    .coef_addr   (coef_addr[0]),
    .coef_data   (coef_data[0]),
    .coef_switch (coef_switch[0]),
    .out_valid   (inject_valid[0]),
    .out_data    (inject_data[0]),
    .hist_valid  (hist_valid[0]),
    .hist_count  (hist_count[0]),
    .hist_self   (hist_self[0]),
    .hist_cross  (hist_cross[0])
  );

  dpd_inject #(.CARRIER(1)) u_inject1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .sample      (basis_sample[1]),
    .b0          (basis_b0[1]),
    .b1          (basis_b1[1]),
    .b2          (cross_b2[1]),
    .b3          (cross_b3[1]),
    .coef_we     (coef_we[0]),
    .coef_addr   (coef_addr[0]),
    .coef_data   (coef_data[0]),
    .coef_switch (coef_switch[0]),
    .out_valid   (inject_valid[1]),
    .out_data    (inject_data[1]),
    .hist_valid  (hist_valid[1]),
    .hist_count  (hist_count[1]),
    .hist_self   (hist_self[1]),
    .hist_cross  (hist_cross[1])
  );

  dpd_inject #(.CARRIER(2)) u_inject2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .sample      (basis_sample[2]),
    .b0          (basis_b0[2]),
    .b1          (basis_b1[2]),
    .b2          (cross_b2[2]),
    .b3          (cross_b3[2]),
    .coef_we     (coef_we[1]),
    .coef_addr   (coef_addr[1]),
    .coef_data   (coef_data[1]),
    .coef_switch (coef_switch[1]),
    .out_valid   (inject_valid[2]),
    .out_data    (inject_data[2]),
    .hist_valid  (hist_valid[2]),
    .hist_count  (hist_count[2]),
    .hist_self   (hist_self[2]),
    .hist_cross  (hist_cross[2])
  );

  dpd_inject #(.CARRIER(3)) u_inject3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (slot_start),
    .sample      (basis_sample[3]),
    .b0          (basis_b0[3]),
    .b1          (basis_b1[3]),
    .b2          (cross_b2[3]),
    .b3          (cross_b3[3]),
    .coef_we     (coef_we[1]),
    .coef_addr   (coef_addr[1]),
    .coef_data   (coef_data[1]),
    .coef_switch (coef_switch[1]),
    .out_valid   (inject_valid[3]),
    .out_data    (inject_data[3]),
    .hist_valid  (hist_valid[3]),
    .hist_count  (hist_count[3]),
    .hist_self   (hist_self[3]),
    .hist_cross  (hist_cross[3])
  );

  dpd_out_fifo u_out0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .reserve     (slot_start),
    .in_valid    (inject_valid[0]),
    .in_data     (inject_data[0]),
    .m_tdata     (output_tdata[0]),
    .m_tvalid    (output_tvalid[0]),
    .m_tready    (output_tready[0]),
    .out_space   (out_space[0])
  );

  dpd_out_fifo u_out1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .reserve     (slot_start),
    .in_valid    (inject_valid[1]),
    .in_data     (inject_data[1]),
    .m_tdata     (output_tdata[1]),
    .m_tvalid    (output_tvalid[1]),
    .m_tready    (output_tready[1]),
    .out_space   (out_space[1])
  );

  dpd_out_fifo u_out2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .reserve     (slot_start),
    .in_valid    (inject_valid[2]),
    .in_data     (inject_data[2]),
    .m_tdata     (output_tdata[2]),
    .m_tvalid    (output_tvalid[2]),
    .m_tready    (output_tready[2]),
    .out_space   (out_space[2])
  );

  dpd_out_fifo u_out3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .reserve     (slot_start),
    .in_valid    (inject_valid[3]),
    .in_data     (inject_data[3]),
    .m_tdata     (output_tdata[3]),
    .m_tvalid    (output_tvalid[3]),
    .m_tready    (output_tready[3]),
    .out_space   (out_space[3])
  );

  // Gate the handshake flops with the asynchronously asserted core reset
  assign s_axis_c0_tready = carrier_tready[0] & core_gate_n;
  assign s_axis_c1_tready = carrier_tready[1] & core_gate_n;
  assign s_axis_c2_tready = carrier_tready[2] & core_gate_n;
  assign s_axis_c3_tready = carrier_tready[3] & core_gate_n;
  assign m_axis_c0_tvalid = output_tvalid[0] & core_gate_n;
  assign m_axis_c1_tvalid = output_tvalid[1] & core_gate_n;
  assign m_axis_c2_tvalid = output_tvalid[2] & core_gate_n;
  assign m_axis_c3_tvalid = output_tvalid[3] & core_gate_n;
  assign m_axis_c0_tdata = output_tdata[0];
  assign m_axis_c1_tdata = output_tdata[1];
  assign m_axis_c2_tdata = output_tdata[2];
  assign m_axis_c3_tdata = output_tdata[3];

  // Delay lines
  dpd_delay u_delay0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .hist_valid  (hist_valid[0]),
    .hist_count  (hist_count[0]),
    .hist_self   (hist_self[0]),
    .hist_cross  (hist_cross[0]),
    .read_req    (delay_req[0]),
    .read_sample (delay_sample[0]),
    .read_word   (delay_word[0]),
    .read_data   (delay_data[0]),
    .read_fresh  (delay_fresh[0])
  );

  dpd_delay u_delay1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .hist_valid  (hist_valid[1]),
    .hist_count  (hist_count[1]),
    .hist_self   (hist_self[1]),
    .hist_cross  (hist_cross[1]),
    .read_req    (delay_req[1]),
    .read_sample (delay_sample[1]),
    .read_word   (delay_word[0]),
    .read_data   (delay_data[1]),
    .read_fresh  (delay_fresh[1])
  );

  dpd_delay u_delay2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .hist_valid  (hist_valid[2]),
    .hist_count  (hist_count[2]),
    .hist_self   (hist_self[2]),
    .hist_cross  (hist_cross[2]),
    .read_req    (delay_req[2]),
    .read_sample (delay_sample[2]),
    .read_word   (delay_word[1]),
    .read_data   (delay_data[2]),
    .read_fresh  (delay_fresh[2])
  );

  dpd_delay u_delay3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .hist_valid  (hist_valid[3]),
    .hist_count  (hist_count[3]),
    .hist_self   (hist_self[3]),
    .hist_cross  (hist_cross[3]),
    .read_req    (delay_req[3]),
    .read_sample (delay_sample[3]),
    .read_word   (delay_word[1]),
    .read_data   (delay_data[3]),
    .read_fresh  (delay_fresh[3])
  );

  // LMS engines
  dpd_lms u_lms0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pair_valid   (pair_valid[0]),
    .pair_lo      (pair_lo[0]),
    .pair_hi      (pair_hi[0]),
    .pair_base    (pair_base[0]),
    .pair_frozen  (pair_frozen[0]),
    .pair_room    (pair_room[0]),
    .pair_pop     (pair_pop[0]),
    .frozen       (frozen),
    .enable       (lms_enable[0]),
    .mu           (mu[0]),
    .swap_sweeps  (swap_sweeps[0]),
    .swap_command (swap_command[0]),
    .rotation     ('{rotation[0], rotation[1]}),
    .loop_delay   ('{loop_delay[0], loop_delay[1]}),
    .delay_req    (delay_req[1:0]),
    .delay_sample (delay_sample[0:1]),
    .delay_word   (delay_word[0]),
    .delay_data   (delay_data[0:1]),
    .delay_fresh  (delay_fresh[1:0]),
    .host_req     (bank_req[0]),
    .host_write   (bank_write),
    .host_offset  (bank_offset),
    .host_wdata   (bank_wdata),
    .host_ack     (bank_ack[0]),
    .host_rdata   (bank_rdata[0]),
    .coef_we      (coef_we[0]),
    .coef_addr    (coef_addr[0]),
    .coef_data    (coef_data[0]),
    .coef_switch  (coef_switch[0]),
    .bank_ready   (bank_ready[0]),
    .active_page  (active_page[0]),
    .swap_done    (swap_done[0]),
    .sweep_count  (sweep_count[0])
  );

  dpd_lms u_lms1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .pair_valid   (pair_valid[1]),
    .pair_lo      (pair_lo[1]),
    .pair_hi      (pair_hi[1]),
    .pair_base    (pair_base[1]),
    .pair_frozen  (pair_frozen[1]),
    .pair_room    (pair_room[1]),
    .pair_pop     (pair_pop[1]),
    .frozen       (frozen),
    .enable       (lms_enable[1]),
    .mu           (mu[1]),
    .swap_sweeps  (swap_sweeps[1]),
    .swap_command (swap_command[1]),
    .rotation     ('{rotation[2], rotation[3]}),
    .loop_delay   ('{loop_delay[2], loop_delay[3]}),
    .delay_req    (delay_req[3:2]),
    .delay_sample (delay_sample[2:3]),
    .delay_word   (delay_word[1]),
    .delay_data   (delay_data[2:3]),
    .delay_fresh  (delay_fresh[3:2]),
    .host_req     (bank_req[1]),
    .host_write   (bank_write),
    .host_offset  (bank_offset),
    .host_wdata   (bank_wdata),
    .host_ack     (bank_ack[1]),
    .host_rdata   (bank_rdata[1]),
    .coef_we      (coef_we[1]),
    .coef_addr    (coef_addr[1]),
    .coef_data    (coef_data[1]),
    .coef_switch  (coef_switch[1]),
    .bank_ready   (bank_ready[1]),
    .active_page  (active_page[1]),
    .swap_done    (swap_done[1]),
    .sweep_count  (sweep_count[1])
  );

  // Register port
  dpd_bridge u_bridge (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_reset_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (bridge_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .irq          (irq)
  );

  // Gate the acknowledge with the asynchronously asserted cfg reset
  assign reg_ack = bridge_ack & cfg_gate_n;

  dpd_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .lane_lost      (lane_lost),
    .res_overflow   (res_overflow),
    .capture_done   (capture_done),
    .swap_done      (swap_done),
    .slip           (slip),
    .aligned        (aligned),
    .frozen         (frozen),
    .bank_ready     (bank_ready),
    .active_page    (active_page),
    .irq            (irq),
    .tx_count       (tx_count),
    .s_base         (s_base),
    .release_cycle  (release_cycle),
    .sweep_count    (sweep_count),
    .lms_enable     (lms_enable),
    .swap_command   (swap_command),
    .capture_arm    (capture_arm),
    .lane_restart   (lane_restart),
    .mu             (mu),
    .swap_sweeps    (swap_sweeps),
    .marker_log2    (marker_log2),
    .marker_phase   (marker_phase),
    .loop_delay     (loop_delay),
    .rotation       (rotation),
    .term_gain      (term_gain),
    .source_a       (source_a),
    .source_c       (source_c),
    .frequency      (frequency),
    .bank_req       (bank_req),
    .bank_write     (bank_write),
    .bank_offset    (bank_offset),
    .bank_wdata     (bank_wdata),
    .bank_ack       (bank_ack),
    .bank_rdata     (bank_rdata),
    .capture_req    (capture_req),
    .capture_offset (capture_offset),
    .capture_ack    (capture_ack),
    .capture_rdata  (capture_rdata)
  );

endmodule
