// Carrier slot sequencer
module dpd_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] s_tdata [4],
  input  logic        s_tvalid [4],
  output logic        s_tready [4],
  input  logic        out_space [4],
  output logic        start,
  output logic [31:0] x [4],
  output logic [31:0] count,
  output logic [31:0] tx_count
);

  logic [1:0] fill [4];
  logic       write_pointer [4];
  logic       read_pointer [4];
  logic [1:0] cooldown;
  logic       launch;
  logic       x_clk;

  // Launch a slot once every carrier has a sample and an output entry
  always_comb begin
    launch = cooldown == 2'd0;
    for (int k = 0; k < 4; k++) begin
      launch = launch & (fill[k] != 2'd0) & out_space[k];
    end
  end

  // Two-entry input FIFO per carrier
  for (genvar k = 0; k < 4; k++) begin : g_carrier
    logic        push;
    logic [1:0]  fill_next;
    logic [31:0] entry [2];

    assign push = s_tvalid[k] & s_tready[k];
    assign fill_next = fill[k] + 2'(push) - 2'(launch);

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic entry_clk;

      dpd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_pointer[k] == 1'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      logic [31:0] value;

      always_ff @(posedge entry_clk) begin
        value <= s_tdata[k];
      end

      assign entry[e] = value;
    end

    // Track fill level and ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[k] <= 2'd0;
        write_pointer[k] <= 1'b0;
        read_pointer[k] <= 1'b0;
        s_tready[k] <= 1'b0;
      end else begin
        fill[k] <= fill_next;
        write_pointer[k] <= write_pointer[k] ^ push;
        read_pointer[k] <= read_pointer[k] ^ launch;
        s_tready[k] <= fill_next != 2'd2;
      end
    end

    // Hand the head sample to the slot
    always_ff @(posedge x_clk) begin
      x[k] <= entry[read_pointer[k]];
    end
  end

  dpd_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (x_clk)
  );

  // Space slot starts four cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      cooldown <= 2'd0;
    end else begin
      start <= launch;
      if (launch) begin
        cooldown <= 2'd3;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  // Count slots; the sample count of a slot is the count at its start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_count <= 32'd0;
    end else if (start) begin
      tx_count <= tx_count + 32'd1;
    end
  end

  assign count = tx_count;

endmodule
