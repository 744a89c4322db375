// Output FIFO equivalence miter
module out_fifo_miter (
  input  logic        rst_n,
  input  logic        reserve,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        m_tready
);

  localparam int STORED = 7;

  // Toggle the clock on every solver step
  (* gclk *) logic step_clk;
  logic clk = 1'b0;

  always_ff @(posedge step_clk) begin
    clk <= !clk;
  end

  // Release 1.3 and current FIFOs on shared inputs
  // The scan enable is held low because it opens every clock gate, and the two designs
  // gate different registers.
  logic [31:0] old_tdata;
  logic        old_tvalid;
  logic        old_space;
  logic [31:0] new_tdata;
  logic        new_tvalid;
  logic        new_space;

  dpd_out_fifo_release13 u_old (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .reserve     (reserve),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .m_tdata     (old_tdata),
    .m_tvalid    (old_tvalid),
    .m_tready    (m_tready),
    .out_space   (old_space)
  );

  dpd_out_fifo u_new (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .reserve     (reserve),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .m_tdata     (new_tdata),
    .m_tvalid    (new_tvalid),
    .m_tready    (m_tready),
    .out_space   (new_space)
  );

  // Track reset and the first word
  // Both output registers power up undefined and have no reset, so tdata is compared from
  // the first valid word on.
  logic started = 1'b0;
  logic word_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started & old_tvalid) begin
      word_seen <= 1'b1;
    end
  end

  // Track entries that may differ
  // The current FIFO also writes a sample at the tail when the sample then bypasses, so an
  // entry may differ until the next store overwrites it. written marks the entries stored
  // since the last reset, and differ the entries whose contents may not agree.
  logic [STORED-1:0] written = '0;
  logic [STORED-1:0] differ = '1;

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORED; e++) begin
      if (!rst_n) begin
        written[e] <= 1'b0;
      end else if (u_old.store & (u_old.tail == 3'(e))) begin
        written[e] <= 1'b1;
      end
      if (!started) begin
        differ[e] <= 1'b1;
      end else if (u_old.store & (u_old.tail == 3'(e))) begin
        differ[e] <= 1'b0;
      end else if (u_new.write_entry & (u_new.tail == 3'(e))) begin
        differ[e] <= 1'b1;
      end
    end
  end

  // Hold the reset at the first edge
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare the ports
  always_comb begin
    if (started) begin
      tvalid_agrees: assert (old_tvalid == new_tvalid);
      space_agrees: assert (old_space == new_space);
    end
    if (started & (word_seen | old_tvalid)) begin
      tdata_agrees: assert (old_tdata == new_tdata);
    end
  end

  // Check the invariants that make the proof inductive
  always_comb begin
    if (!started) begin
      ghosts_start: assert (!word_seen & (differ == '1));
    end
    if (started) begin
      head_agrees: assert (u_old.head == u_new.head);
      tail_agrees: assert (u_old.tail == u_new.tail);
      stored_agrees: assert (u_old.stored == u_new.stored);
      held_agrees: assert (u_old.held == u_new.held);
      head_range: assert (u_old.head < 3'(STORED));
      tail_range: assert (u_old.tail < 3'(STORED));
    end
    if (started & (written != '1)) begin
      tail_follows: assert (u_old.tail == 3'((4'(u_old.head) + 4'(u_old.stored)) % 4'(STORED)));
    end
  end

  for (genvar e = 0; e < STORED; e++) begin : g_entry
    logic [2:0] offset;

    assign offset = 3'((4'(e) + 4'(STORED) - 4'(u_old.head)) % 4'(STORED));

    always_comb begin
      if (started & (written != '1) & (offset < u_old.stored)) begin
        live_written: assert (written[e]);
      end
      if (started & differ[e]) begin
        differ_unread: assert (!written[e] | ((u_old.tail == 3'(e)) & (u_old.stored == 3'd0)));
      end
      if (started & !differ[e]) begin
        entry_agrees: assert (u_old.entry[e] == u_new.entry[e]);
      end
    end
  end

endmodule
