// Lane receiver and elastic buffer
module dpd_lane_rx
  import dpd_pkg::*;
(
  // Lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_early_n,
  input  logic        lane_core_rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_marker,
  input  logic        test_enable,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        flush,
  input  logic        drain,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_marker,
  output logic        flushing,
  output logic        lane_up,
  output logic        overflow
);

  localparam int PW = LANE_POINTER_WIDTH;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Buffer entries, written on the lane clock and read by the core
  logic [LANE_WORD_WIDTH-1:0] buffer [LANE_DEPTH];

  // Lane side state
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] write_gray;
  logic [PW-1:0] read_gray_lane;
  logic          overflow_toggle;
  logic          full;
  logic          write;

  // Core side state
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] read_gray;
  logic [PW-1:0] write_gray_core;
  logic [PW-1:0] flush_target;
  logic          overflow_level;
  logic          overflow_seen;
  logic          empty;
  logic          load;
  logic          step;

  // Lane side

  // Bring the read pointer over
  for (genvar i = 0; i < PW; i++) begin : g_read_gray_sync
    dpd_sync u_sync (
      .clk   (lane_clk),
      .rst_n (lane_core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_lane[i])
    );
  end

  // Compare against the read pointer one lap behind
  assign full = write_gray == {~read_gray_lane[PW-1:PW-2], read_gray_lane[PW-3:0]};
  assign write = lane_rst_n && lane_valid && !full;

  // A lane reset only stops the writes, so the pointers never jump; a core reset clears them
  always_ff @(posedge lane_clk) begin
    if (!lane_core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (lane_rst_n && lane_valid) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // Store the word and its marker flag, each entry on its own gated clock
  for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_entry
    logic                       entry_clk;
    logic [LANE_WORD_WIDTH-1:0] word;

    dpd_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (lane_core_rst_n && write && write_pointer[PW-2:0] == i),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {lane_marker, lane_data};
    end

    assign buffer[i] = word;
  end

  // Core side

  // Bring the write pointer, the lane reset and the overflow level over, through three stages.
  // A lane clock from the core's reference is exactly a fifth of the core clock, so these stages can
  // sample every change at one phase and need the third stage's resolution time.
  // The reset comes from its asynchronously cleared stage, so the core sees it before any word
  // written at the two edges that the write side takes to stop.
  for (genvar i = 0; i < PW; i++) begin : g_write_gray_sync
    dpd_sync3 u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  dpd_sync3 u_lane_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_early_n),
    .q     (lane_up)
  );

  dpd_sync3 u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_level)
  );

  assign empty = read_gray == write_gray_core;

  // Refill the head register whenever it is empty or being taken
  assign load = !flushing && !flush && !drain && !empty && (!head_valid || pop);

  // Step the read pointer one entry a cycle while flushing, so the lane side never sees two bits change
  assign step = load || (flushing && read_gray != flush_target);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (step) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // Flush up to the write pointer seen at the request, or follow it while draining
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flushing <= 1'b0;
    end else if (flush || drain) begin
      flushing <= 1'b1;
    end else if (read_gray == flush_target) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flush || drain) begin
      flush_target <= write_gray_core;
    end
  end

  // Head register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush || drain) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      {head_marker, head_data} <= buffer[read_pointer[PW-2:0]];
    end
  end

  // Report each toggle of the overflow level once
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_level;
    end
  end

  assign overflow = lane_up && (overflow_level != overflow_seen);

endmodule
