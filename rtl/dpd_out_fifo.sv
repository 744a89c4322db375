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
  logic        pop;
  logic        load_output;
  logic        bypass;
  logic        store;
  logic        output_clk;
  logic [31:0] head_entry;

  assign pop = m_tvalid & m_tready;
  assign load_output = (!m_tvalid | pop) & ((stored != 3'd0) | in_valid);
  assign bypass = load_output & (stored == 3'd0);
  assign store = in_valid & !bypass;

  // Store samples that cannot go straight to the output
  for (genvar e = 0; e < STORED; e++) begin : g_entry
    logic entry_clk;

    dpd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store & (tail == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[e] = value;
  end

  // Load the output register
  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_comb begin
    head_entry = entry[0];
    for (int e = 1; e < STORED; e++) begin
      if (head == 3'(e)) begin
        head_entry = entry[e];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    m_tdata <= bypass ? in_data : head_entry;
  end

  // Advance pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      head <= 3'd0;
      tail <= 3'd0;
      stored <= 3'd0;
      held <= 4'd0;
    end else begin
      m_tvalid <= (m_tvalid & !pop) | load_output;
      if (load_output & !bypass) begin
        head <= (head == 3'(STORED - 1)) ? 3'd0 : head + 3'd1;
      end
      if (store) begin
        tail <= (tail == 3'(STORED - 1)) ? 3'd0 : tail + 3'd1;
      end
      stored <= stored + 3'(store) - 3'(load_output & !bypass);
      held <= held + 4'(reserve) - 4'(pop);
    end
  end

  // Offer space while fewer than eight samples are held or in flight
  assign out_space = held != 4'd8;

endmodule
