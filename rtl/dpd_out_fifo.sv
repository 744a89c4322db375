// Carrier output FIFO
module dpd_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reserve,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  input  logic        m_tready,
  output logic        out_space
);

  // The output register is the eighth entry behind seven stored ones
  localparam int STORED = 7;

  logic [31:0] entry [STORED];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  stored;
  logic [3:0]  held;
  logic        occupied;
  logic        available;
  logic        write_entry;
  logic        output_clk;
  logic [31:0] head_entry;
  logic [2:0]  head_step;
  logic [2:0]  tail_step;
  logic        stalled_take;
  logic        stalled_store;

  // Next values for m_tready high and low
  // They are kept as nets because synthesis otherwise folds m_tready back into the enable
  // and reset logic, up to seven cells deep in front of the flops.
  (* keep *) logic [31:0] next_word;
  (* keep *) logic [31:0] stalled_word;
  (* keep *) logic        ready_valid;
  (* keep *) logic        stalled_valid;
  (* keep *) logic [2:0]  ready_head;
  (* keep *) logic [2:0]  stalled_head;
  (* keep *) logic [2:0]  ready_tail;
  (* keep *) logic [2:0]  stalled_tail;
  (* keep *) logic [2:0]  ready_stored;
  (* keep *) logic [2:0]  stalled_stored;
  (* keep *) logic [3:0]  ready_held;
  (* keep *) logic [3:0]  stalled_held;

  assign occupied = stored != 3'd0;
  assign available = occupied | in_valid;

  // Write a sample unless it surely goes straight to the output
  // m_tready is too late for the entry gates, so a sample that meets a full output register
  // is written at the tail even when m_tready then lets it through. The tail entry is free
  // whenever that happens, and the tail pointer does not move.
  assign write_entry = in_valid & (occupied | m_tvalid);

  // Store samples
  for (genvar e = 0; e < STORED; e++) begin : g_entry
    logic entry_clk;

    dpd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry & (tail == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[e] = value;
  end

  // Read the head entry
  always_comb begin
    head_entry = entry[0];
    for (int e = 1; e < STORED; e++) begin
      if (head == 3'(e)) begin
        head_entry = entry[e];
      end
    end
  end

  // Choose the next word and the word kept under backpressure
  assign next_word = occupied ? head_entry : in_data;
  assign stalled_word = m_tvalid ? m_tdata : next_word;

  // Load the output register
  // m_tready arrives late in the cycle, so each register that it reaches has both of its next
  // values worked out from registered state, and m_tready only selects between them in front of
  // the flops. The gate opens whenever a word could load and leaves m_tready out.
  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (available),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_tdata <= m_tready ? next_word : stalled_word;
  end

  // Step the pointers
  assign head_step = (head == 3'(STORED - 1)) ? 3'd0 : head + 3'd1;
  assign tail_step = (tail == 3'(STORED - 1)) ? 3'd0 : tail + 3'd1;

  // Work out the next state with m_tready high
  always_comb begin
    ready_valid = available;
    ready_head = occupied ? head_step : head;
    ready_tail = (in_valid & occupied) ? tail_step : tail;
    ready_stored = stored + 3'(in_valid & occupied) - 3'(occupied);
    ready_held = held + 4'(reserve) - 4'(m_tvalid);
    if (!rst_n) begin
      ready_valid = 1'b0;
      ready_head = 3'd0;
      ready_tail = 3'd0;
      ready_stored = 3'd0;
      ready_held = 4'd0;
    end
  end

  // Work out the next state with m_tready low
  assign stalled_take = !m_tvalid & occupied;
  assign stalled_store = in_valid & (m_tvalid | occupied);

  always_comb begin
    stalled_valid = m_tvalid | available;
    stalled_head = stalled_take ? head_step : head;
    stalled_tail = stalled_store ? tail_step : tail;
    stalled_stored = stored + 3'(stalled_store) - 3'(stalled_take);
    stalled_held = held + 4'(reserve);
    if (!rst_n) begin
      stalled_valid = 1'b0;
      stalled_head = 3'd0;
      stalled_tail = 3'd0;
      stalled_stored = 3'd0;
      stalled_held = 4'd0;
    end
  end

  // Select the next state with m_tready
  always_ff @(posedge clk) begin
    m_tvalid <= m_tready ? ready_valid : stalled_valid;
    head <= m_tready ? ready_head : stalled_head;
    tail <= m_tready ? ready_tail : stalled_tail;
    stored <= m_tready ? ready_stored : stalled_stored;
    held <= m_tready ? ready_held : stalled_held;
  end

  // Offer space while fewer than eight samples are held or in flight
  assign out_space = held != 4'd8;

endmodule
