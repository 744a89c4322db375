// Lane deskew, pairing base and residual FIFOs
module dpd_deskew
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Lane heads
  input  logic [3:0]  head_valid,
  input  logic [31:0] head_data [4],
  input  logic [3:0]  head_marker,
  input  logic [3:0]  lane_flushing,
  input  logic [3:0]  lane_up,
  input  logic [3:0]  lane_overflow,
  output logic [3:0]  pop,
  output logic        flush,
  output logic        drain,

  // Configuration and transmit count
  input  logic [3:0]  marker_log2,
  input  logic [12:0] marker_phase,
  input  logic        restart,
  input  logic [31:0] tx_count,

  // Status
  output logic        aligned,
  output logic        frozen,
  output logic [3:0]  lane_lost,
  output logic        slip,
  output logic [1:0]  res_overflow,
  output logic [31:0] s_base,
  output logic [31:0] release_cycle,
  output logic        realign,

  // Residual pairs per band
  output logic [1:0]  pair_valid,
  output logic [31:0] pair_lo [2],
  output logic [31:0] pair_hi [2],
  output logic [31:0] pair_base [2],
  output logic [1:0]  pair_frozen,
  output logic [1:0]  pair_room,
  input  logic [1:0]  pair_pop,

  // Released pairs for the capture buffers
  output logic        capture_valid,
  output logic [31:0] capture_data [4]
);

  localparam int DROP_LIMIT = 12;
  localparam int FIFO_AW = $clog2(PAIR_FIFO_DEPTH);

  typedef enum logic [1:0] {
    FLUSH,
    ALIGN,
    RUN
  } state_t;

  state_t      state;
  logic [3:0]  run_log2;
  logic [12:0] run_phase;
  logic [12:0] period;
  logic [12:0] phase_mask;
  logic [12:0] next_index;
  logic [3:0]  drop_count [4];
  logic [3:0]  drop_exceeded;
  logic [3:0]  marker_heads;
  logic        marker_waiting;
  logic        all_markers;
  logic        release_now;
  logic        run_pop;
  logic        popped_last;
  logic        marker_expected;
  logic [3:0]  marker_error;
  logic [3:0]  lost_lanes;
  logic        lost;
  logic        clear;
  logic [31:0] cycle_count;

  // Pair pipeline
  logic        stage1_valid;
  logic        stage1_release;
  logic        stage1_marker;
  logic [31:0] stage1_word [4];
  logic [31:0] stage1_count;
  logic [12:0] stage1_offset;
  logic        stage2_valid;
  logic        stage2_release;
  logic        stage2_marker;
  logic [31:0] stage2_word [4];
  logic [31:0] stage2_count;
  logic [12:0] stage2_offset;
  logic [31:0] stage2_latch;
  logic [31:0] stage2_error;
  logic [12:0] offset;
  logic [31:0] expected;
  logic [31:0] next_base;
  logic        slip_pending;
  logic        slip_frozen;
  logic        arrival_match;
  logic        relatch;
  logic [31:0] entry_base;
  logic        entry_frozen;

  // Marker period and phase, held from the release on
  always_ff @(posedge clk) begin
    if (state != RUN) begin
      run_log2 <= marker_log2;
      run_phase <= marker_phase;
    end
  end

  assign period = 13'd1 << run_log2;
  assign phase_mask = (13'd2 << run_log2) - 1'b1;

  // Hold every lane flushed while any lane is in reset
  assign drain = !(&lane_up);

  // Head classification
  assign marker_heads = head_valid & head_marker;
  assign marker_waiting = |marker_heads;
  assign all_markers = &marker_heads;
  assign release_now = state == ALIGN && all_markers;
  assign run_pop = state == RUN && (&head_valid) && !popped_last;

  // Check the popped markers against the period
  assign marker_expected = next_index == period;
  assign marker_error = run_pop ? (head_marker ^ {4{marker_expected}}) : 4'b0;

  // Count the words each lane drops while another head holds a marker
  for (genvar k = 0; k < 4; k++) begin : g_drop
    always_ff @(posedge clk) begin
      if (!rst_n || state != ALIGN || !marker_waiting) begin
        drop_count[k] <= '0;
      end else if (head_valid[k] && !head_marker[k]) begin
        drop_count[k] <= drop_count[k] + 1'b1;
      end
    end

    assign drop_exceeded[k] = state == ALIGN && marker_waiting && head_valid[k] && !head_marker[k]
                              && drop_count[k] == 4'(DROP_LIMIT);
  end

  // Gather the causes of a lost alignment, none while a lane is held in reset
  always_comb begin
    lost_lanes = '0;
    if (!drain && state != FLUSH) begin
      lost_lanes = ((|drop_exceeded) ? ~marker_heads : 4'b0) | marker_error | lane_overflow;
    end
  end

  assign lost = |lost_lanes;
  assign clear = lost || restart || drain;
  assign realign = clear;

  // Pop requests
  always_comb begin
    pop = 4'b0;
    if (state == ALIGN) begin
      pop = release_now ? 4'hF : (head_valid & ~head_marker);
    end else if (run_pop) begin
      pop = 4'hF;
    end
  end

  // Sequence the alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALIGN;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (drain) begin
        state <= ALIGN;
      end else if (lost || restart) begin
        flush <= 1'b1;
        state <= FLUSH;
      end else begin
        case (state)
          FLUSH: begin
            if (!flush && !(|lane_flushing)) begin
              state <= ALIGN;
            end
          end
          ALIGN: begin
            if (release_now) begin
              state <= RUN;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Space pops two cycles apart so each capture buffer gets both words of a pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_last <= 1'b0;
    end else begin
      popped_last <= release_now || run_pop;
    end
  end

  // Word index since the last marker
  always_ff @(posedge clk) begin
    if (release_now) begin
      next_index <= 13'd1;
    end else if (run_pop) begin
      next_index <= marker_expected ? 13'd1 : next_index + 1'b1;
    end
  end

  // Free-running cycle counter, latched at the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  // Latch the release's cycle with S_BASE, two cycles on, so that a restart, lane reset or loss that
  // clears the release pair in those cycles leaves both
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_cycle <= '0;
    end else if (stage2_valid && stage2_release) begin
      release_cycle <= cycle_count - 32'd2;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_lost <= '0;
    end else begin
      lane_lost <= lost_lanes;
    end
  end

  assign aligned = state == RUN;
  assign frozen = state != RUN || slip_frozen;

  // Stage 1: take the pair, the transmit count and its offset within 2P
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= release_now || run_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now || run_pop) begin
      stage1_release <= release_now;
      stage1_marker <= run_pop && marker_expected;
      stage1_word <= head_data;
      stage1_count <= tx_count;
      stage1_offset <= 13'(tx_count - {19'b0, run_phase}) & phase_mask;
    end
  end

  // Stage 2: candidate base and arrival error
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_release <= stage1_release;
      stage2_marker <= stage1_marker;
      stage2_word <= stage1_word;
      stage2_count <= stage1_count;
      stage2_offset <= stage1_offset;
      stage2_latch <= stage1_count - {19'b0, stage1_release ? stage1_offset : offset};
      stage2_error <= stage1_count - expected;
    end
  end

  // Stage 3: latch or check the pairing base, write the FIFOs
  assign arrival_match = (stage2_error[31:2] == '0 && stage2_error[1:0] != 2'd3)
                         || (stage2_error[31:2] == '1 && stage2_error[1]);
  assign relatch = stage2_release || (stage2_marker && !arrival_match && slip_pending);
  assign entry_base = relatch ? stage2_latch : next_base;

  always_comb begin
    entry_frozen = slip_frozen;
    if (relatch) begin
      entry_frozen = 1'b0;
    end else if (stage2_marker) begin
      entry_frozen = !arrival_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_base <= '0;
      offset <= '0;
      expected <= '0;
      next_base <= '0;
      slip_pending <= 1'b0;
      slip_frozen <= 1'b0;
      slip <= 1'b0;
    end else begin
      slip <= stage2_valid && stage2_marker && !arrival_match;
      if (stage2_valid) begin
        if (stage2_release) begin
          offset <= stage2_offset;
        end
        if (relatch) begin
          s_base <= stage2_latch;
        end
        if (relatch || stage2_marker) begin
          expected <= (relatch ? stage2_count : expected) + (32'd2 << run_log2);
          slip_pending <= !relatch && !arrival_match;
        end
        next_base <= relatch ? stage2_latch + 32'd2 : next_base + 32'd2;
        slip_frozen <= entry_frozen;
      end
    end
  end

  assign capture_valid = stage2_valid;
  assign capture_data = stage2_word;

  // Residual FIFOs, one per band, emptied with the lanes
  for (genvar band = 0; band < 2; band++) begin : g_fifo
    logic [31:0]      entry_lo [PAIR_FIFO_DEPTH];
    logic [31:0]      entry_hi [PAIR_FIFO_DEPTH];
    logic [31:0]      entry_base_q [PAIR_FIFO_DEPTH];
    logic             entry_frozen_q [PAIR_FIFO_DEPTH];
    logic [FIFO_AW:0] write_pointer;
    logic [FIFO_AW:0] read_pointer;
    logic             full;
    logic             push;

    logic [FIFO_AW:0] level;

    assign full = write_pointer == {~read_pointer[FIFO_AW], read_pointer[FIFO_AW-1:0]};

    // Room for the pairs that arrive while a host bank access or a commanded swap holds the engine
    assign level = write_pointer - read_pointer;
    assign pair_room[band] = level <= (FIFO_AW + 1)'(HOST_LEVEL_LIMIT);
    assign push = stage2_valid && !full;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pair_pop[band]) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_overflow[band] <= 1'b0;
      end else begin
        res_overflow[band] <= stage2_valid && full;
      end
    end

    // Each entry on its own gated clock
    for (genvar i = 0; i < PAIR_FIFO_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [31:0] lo;
      logic [31:0] hi;
      logic [31:0] base;
      logic        tag;

      dpd_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer[FIFO_AW-1:0] == i),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        lo <= stage2_word[2 * band];
        hi <= stage2_word[2 * band + 1];
        base <= entry_base;
        tag <= entry_frozen;
      end

      assign entry_lo[i] = lo;
      assign entry_hi[i] = hi;
      assign entry_base_q[i] = base;
      assign entry_frozen_q[i] = tag;
    end

    assign pair_valid[band] = write_pointer != read_pointer;
    assign pair_lo[band] = entry_lo[read_pointer[FIFO_AW-1:0]];
    assign pair_hi[band] = entry_hi[read_pointer[FIFO_AW-1:0]];
    assign pair_base[band] = entry_base_q[read_pointer[FIFO_AW-1:0]];
    assign pair_frozen[band] = entry_frozen_q[read_pointer[FIFO_AW-1:0]];
  end

endmodule
