// LMS engine of one band
module dpd_lms
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Residual pairs
  input  logic        pair_valid,
  input  logic [31:0] pair_lo,
  input  logic [31:0] pair_hi,
  input  logic [31:0] pair_base,
  input  logic        pair_frozen,
  input  logic        pair_room,
  output logic        pair_pop,
  input  logic        frozen,

  // Configuration
  input  logic        enable,
  input  logic [4:0]  mu,
  input  logic [7:0]  swap_sweeps,
  input  logic        swap_command,
  input  logic [31:0] rotation [2],
  input  logic [6:0]  loop_delay [2],

  // Delay lines of the two carriers
  output logic [1:0]  delay_req,
  output logic [31:0] delay_sample [2],
  output logic        delay_word,
  input  logic [63:0] delay_data [2],
  input  logic [1:0]  delay_fresh,

  // Host window, inputs held from the request to the acknowledge
  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_offset,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // Shadow taps of the band's injectors
  output logic        coef_we,
  output logic [COEF_ADDR_WIDTH-1:0] coef_addr,
  output logic [31:0] coef_data,
  output logic        coef_switch,

  // Status
  output logic        bank_ready,
  output logic        active_page,
  output logic        swap_done,
  output logic [31:0] sweep_count
);

  localparam int POSITIONS = 2 * TAPS;
  localparam int SWAP_WORDS = BANK_WORDS_USED;
  localparam int PRODUCT_WIDTH = 33;
  localparam int POSITION_WIDTH = $clog2(POSITIONS);
  localparam int STEP_WIDTH = $clog2(SWAP_WORDS + 4);
  localparam logic [POSITION_WIDTH-1:0] LAST_POSITION = POSITION_WIDTH'(POSITIONS - 1);
  localparam logic [STEP_WIDTH-1:0] STREAM_STEPS = STEP_WIDTH'(SWAP_WORDS);
  localparam logic [STEP_WIDTH-1:0] LAST_STEP = STEP_WIDTH'(SWAP_WORDS + 3);
  localparam logic [STEP_WIDTH-1:0] OVERLAP_STEP = STEP_WIDTH'(SWAP_WORDS - 10);

  typedef enum logic [1:0] {
    INIT,
    RUN,
    HOST,
    SWAP
  } state_t;

  typedef struct packed {
    logic       rotate;
    logic       carrier;
    logic [1:0] term;
    logic [2:0] tap;
    logic       fresh;
    logic [4:0] shift;
  } op_t;

  typedef struct packed {
    logic       carrier;
    logic [1:0] term;
    logic [2:0] tap;
  } write_op_t;

  // Booth radix-4 digit of multiplier bits (2i+1, 2i, 2i-1): select once, twice, negate
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0] bits;
    logic [7:0]  once;
    logic [7:0]  twice;
    logic [7:0]  negate;
    bits = {multiplier, 1'b0};
    for (int i = 0; i < 8; i++) begin
      once[i] = bits[2*i+1] ^ bits[2*i];
      twice[i] = (bits[2*i+2] != bits[2*i+1]) && (bits[2*i+1] == bits[2*i]);
      negate[i] = bits[2*i+2] && !(bits[2*i+1] && bits[2*i]);
    end
    return {negate, twice, once};
  endfunction

  // Partial products of the digits, 19 bits each with the sign extension folded into one constant row,
  // reduced by carry-save adders to a sum and a carry row
  function automatic logic [2*PRODUCT_WIDTH-1:0] booth_reduce(input logic [23:0] digits,
                                                    input logic signed [16:0] multiplicand);
    localparam logic [PRODUCT_WIDTH-1:0] EXTENSION = PRODUCT_WIDTH'(-(64'd21845 << 18));
    logic [PRODUCT_WIDTH-1:0] rows [9];
    logic [17:0]   magnitude;
    logic [17:0]   product;
    logic [PRODUCT_WIDTH-1:0] a;
    logic [PRODUCT_WIDTH-1:0] b;
    logic [PRODUCT_WIDTH-1:0] c;
    int            count;
    int            next;
    rows[8] = EXTENSION;
    for (int i = 0; i < 8; i++) begin
      if (digits[i]) begin
        magnitude = 18'(multiplicand);
      end else if (digits[8+i]) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      product = digits[16+i] ? ~magnitude : magnitude;
      rows[i] = PRODUCT_WIDTH'({~product[17], product}) << (2 * i);
      rows[8][2*i] = digits[16+i];
    end
    count = 9;
    while (count > 2) begin
      next = 0;
      for (int j = 0; j + 2 < count; j += 3) begin
        a = rows[j];
        b = rows[j+1];
        c = rows[j+2];
        rows[next] = a ^ b ^ c;
        rows[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int j = (count / 3) * 3; j < count; j++) begin
        rows[next] = rows[j];
        next += 1;
      end
      count = next;
    end
    return {rows[1], rows[0]};
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [35:0] value);
    if (value > 36'sh0_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -36'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  // Rounded upper half of a coefficient, as the injector uses it
  function automatic logic [15:0] coef16(input logic signed [31:0] value);
    return sat16(20'(value >>> 16) + 20'(value[15]));
  endfunction

  state_t                    state;
  logic [6:0]                init_address;
  logic                      host_pending;
  logic                      host_waiting;
  logic                      host_take;
  logic                      swap_commanded;
  logic                      command_waiting;
  logic                      command_take;
  logic                      swap_due;
  logic                      swap_due_now;
  logic [8:0]                sweeps_done;
  logic                      swap_start;
  logic                      host_start;
  logic [7:0]                sweeps_since_swap;
  logic [POSITION_WIDTH-1:0] position;
  logic [4:0]                frame_age;
  logic [11:0]               age;
  logic                      discard;
  logic                      spacing_ok;
  logic                      drained;
  logic                      hold_frames;
  logic                      start;
  logic                      accepting;
  logic                      swap_reading;
  logic                      sweep_end;
  logic                      swap_ready;
  logic                      due_ready;

  // Frame registers
  logic [31:0]               frame_lo;
  logic [31:0]               frame_hi;
  logic [31:0]               frame_base;
  logic [31:0]               frame_rotation [2];
  logic [6:0]                frame_delay [2];
  logic [4:0]                frame_shift;
  logic [POSITION_WIDTH-1:0] frame_position;
  logic [4:0]                update_shift;
  logic [POSITION_WIDTH-1:0] update_position;
  logic                      update_word;
  logic [2:0]                update_tap;
  logic [31:0]               error_rotated [2];

  // Product pipeline
  logic                            issue_valid;
  op_t                             issue_op;
  logic [31:0]                     issue_x;
  logic [31:0]                     issue_y;
  logic                            issue_conj;
  logic signed [15:0]              x_re;
  logic signed [15:0]              x_im;
  logic signed [15:0]              y_re;
  logic signed [15:0]              y_im;
  op_t                             op0;
  op_t                             op1;
  op_t                             op2;
  op_t                             op3;
  write_op_t                       op4;
  logic [3:0]                      op_valid;
  logic                            update_write;
  logic                            write_valid;
  logic                            conj0;
  logic                            conj1;
  logic                            conj2;
  logic [23:0]                     digits_q [3];
  logic signed [16:0]              multiplicand_q [3];
  logic [PRODUCT_WIDTH-2:0]        partial_row [3][2];
  logic                            partial_sign [3];
  logic signed [PRODUCT_WIDTH-1:0] product [3];
  logic signed [PRODUCT_WIDTH:0]   product_wide [3];
  logic signed [PRODUCT_WIDTH:0]   result_re;
  logic signed [PRODUCT_WIDTH:0]   result_im;
  logic signed [PRODUCT_WIDTH+1:0] scaled_re;
  logic signed [PRODUCT_WIDTH+1:0] scaled_im;
  logic signed [32:0]              update_re;
  logic signed [32:0]              update_im;

  // Bank ports
  logic        bank_read;
  logic [6:0]  bank_read_addr;
  logic [63:0] bank_read_data;
  logic        bank_read_valid;
  logic        bank_write;
  logic [6:0]  bank_write_addr;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;
  logic        write_direct;
  logic [63:0] direct_data;
  logic [63:0] accumulated;

  // Host and swap sequencing
  logic [2:0]                    host_step;
  logic                          host_page;
  logic [STEP_WIDTH-1:0]         swap_step;
  logic [$clog2(SWAP_WORDS)-1:0] swap_index;
  logic [2:0]                    swap_read_pipe;
  logic [5:0]                    swap_addr_pipe [3];
  logic [5:0]                    swap_addr;

  // Gated clocks of the product pipeline, the bank's write port and the swap stream
  logic issue_clk;
  logic partial_clk;
  logic product_clk;
  logic result_clk;
  logic scale_clk;
  logic write_clk;
  logic swap_clk;

  // Pair intake
  assign discard = !bank_ready || !enable || pair_frozen;
  assign spacing_ok = frame_age == 5'd6 || frame_age >= 5'd12;
  assign drained = frame_age >= 5'd19;
  assign hold_frames = host_pending || swap_ready || sweep_end;

  // A commanded swap goes at the next pair boundary; a due one waits for the sweep boundary unless no pair
  // can move the sweep
  assign due_ready = swap_due && (position == '0 || !enable || frozen);
  assign swap_ready = swap_commanded || due_ready;

  // Serve the host first, then a swap, once the update pipeline is empty
  assign host_start = state == RUN && drained && !start && host_pending;
  assign swap_start = state == RUN && drained && !start && !host_pending && swap_ready;
  // Let frames start during the tail of a swap stream; their first bank access comes after its last
  assign accepting = state == RUN || (state == SWAP && swap_step >= OVERLAP_STEP);
  assign start = accepting && pair_valid && !discard && spacing_ok && !hold_frames;
  assign pair_pop = start || (pair_valid && discard && (state == INIT || (accepting && !hold_frames)));

  // Frame age since the last start, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_age <= 5'd31;
      age <= '0;
    end else begin
      age <= {age[10:0], start};
      if (start) begin
        frame_age <= 5'd1;
      end else if (frame_age != 5'd31) begin
        frame_age <= frame_age + 1'b1;
      end
    end
  end

  // Take the pair and the configuration of its frame
  always_ff @(posedge clk) begin
    if (start) begin
      frame_lo <= pair_lo;
      frame_hi <= pair_hi;
      frame_base <= pair_base;
      frame_rotation <= rotation;
      frame_delay <= loop_delay;
      frame_shift <= mu;
      frame_position <= position;
    end
  end

  // Sweep position
  always_ff @(posedge clk) begin
    if (!rst_n || swap_start) begin
      position <= '0;
    end else if (start) begin
      position <= position == LAST_POSITION ? '0 : position + 1'b1;
    end
  end

  // Count sweeps a cycle after the last pair of each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_end <= 1'b0;
      sweep_count <= '0;
      sweeps_since_swap <= '0;
    end else begin
      sweep_end <= start && position == LAST_POSITION;
      if (sweep_end) begin
        sweep_count <= sweep_count + 1'b1;
      end
      if (swap_start) begin
        sweeps_since_swap <= '0;
      end else if (sweep_end && sweeps_since_swap != 8'hFF) begin
        sweeps_since_swap <= sweeps_since_swap + 1'b1;
      end
    end
  end

  // Basis sample of each carrier: pair base less loop delay less tap
  for (genvar k = 0; k < 2; k++) begin : g_sample
    always_ff @(posedge clk) begin
      if (age[0]) begin
        delay_sample[k] <= frame_base - 32'(frame_delay[k]) - 32'(frame_position[$bits(frame_position)-1:1]);
      end
    end
  end

  // Read the low carrier's word at age 2 and the high one's at age 4, so each stays held through its updates
  assign delay_req = {age[3], age[1]};
  assign delay_word = frame_position[0];

  // Frame fields for the updates, taken at age 6 before the next frame can replace them
  always_ff @(posedge clk) begin
    if (age[5]) begin
      update_shift <= frame_shift;
      update_position <= frame_position;
    end
  end

  assign update_word = update_position[0];
  assign update_tap = 3'(update_position[$bits(update_position)-1:1]);

  // Issue one complex product a cycle: rotations at ages 1 and 2, updates at ages 9 to 12
  always_comb begin
    issue_valid = 1'b0;
    issue_op = '0;
    issue_x = frame_lo;
    issue_y = frame_rotation[0];
    issue_conj = 1'b0;
    issue_op.shift = update_shift;
    issue_op.tap = update_tap;
    if (age[0]) begin
      issue_valid = 1'b1;
      issue_op.rotate = 1'b1;
      issue_op.carrier = 1'b0;
    end else if (age[1]) begin
      issue_valid = 1'b1;
      issue_op.rotate = 1'b1;
      issue_op.carrier = 1'b1;
      issue_x = frame_hi;
      issue_y = frame_rotation[1];
    end else if (|age[11:8]) begin
      issue_valid = 1'b1;
      issue_op.carrier = age[10] || age[11];
      issue_op.term = {update_word, age[9] || age[11]};
      issue_op.fresh = delay_fresh[issue_op.carrier];
      issue_x = error_rotated[issue_op.carrier];
      issue_y = issue_op.term[0] ? delay_data[issue_op.carrier][63:32] : delay_data[issue_op.carrier][31:0];
      issue_conj = 1'b1;
    end
  end

  // Clock each stage only when it takes an operation. The operation fields reset with the
  // engine, so each of these gates also opens in reset.
  dpd_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  dpd_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (op_valid[0] | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  dpd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (op_valid[1] | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  dpd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (op_valid[2] | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  dpd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (update_write | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  // Stage 0: pre-adds of the three-multiply form, x = (a, b), y = (c, d), and Booth digits
  assign x_re = issue_x[15:0];
  assign x_im = issue_x[31:16];
  assign y_re = issue_y[15:0];
  assign y_im = issue_y[31:16];

  always_ff @(posedge issue_clk) begin
    digits_q[0] <= booth_digits(y_re);
    multiplicand_q[0] <= 17'(x_re) + 17'(x_im);
    digits_q[1] <= booth_digits(x_im);
    multiplicand_q[1] <= issue_conj ? 17'(y_re) - 17'(y_im) : 17'(y_re) + 17'(y_im);
    digits_q[2] <= booth_digits(x_re);
    multiplicand_q[2] <= issue_conj ? 17'(y_re) + 17'(y_im) : 17'(y_im) - 17'(y_re);
    conj0 <= issue_conj;
  end

  // Stage 1: partial products and compression
  // The rows' top bits reach the sum only through their XOR, so only the XOR is stored. Synthesis
  // otherwise moves one top bit into the other, and the two registers no longer match the RTL.
  for (genvar m = 0; m < 3; m++) begin : g_multiplier
    logic [PRODUCT_WIDTH-1:0] sum_row;
    logic [PRODUCT_WIDTH-1:0] carry_row;

    assign {carry_row, sum_row} = booth_reduce(digits_q[m], multiplicand_q[m]);

    always_ff @(posedge partial_clk) begin
      partial_row[m][0] <= sum_row[PRODUCT_WIDTH-2:0];
      partial_row[m][1] <= carry_row[PRODUCT_WIDTH-2:0];
      partial_sign[m] <= sum_row[PRODUCT_WIDTH-1] ^ carry_row[PRODUCT_WIDTH-1];
    end

    // Stage 2: final add
    always_ff @(posedge product_clk) begin
      product[m] <= {partial_sign[m], {(PRODUCT_WIDTH-1){1'b0}}} + PRODUCT_WIDTH'(partial_row[m][0])
                    + PRODUCT_WIDTH'(partial_row[m][1]);
    end
  end

  // Stage 3: combine
  assign product_wide[0] = (PRODUCT_WIDTH+1)'(product[0]);
  assign product_wide[1] = (PRODUCT_WIDTH+1)'(product[1]);
  assign product_wide[2] = (PRODUCT_WIDTH+1)'(product[2]);

  always_ff @(posedge result_clk) begin
    result_re <= product_wide[0] - product_wide[1];
    result_im <= conj2 ? product_wide[0] - product_wide[2] : product_wide[0] + product_wide[2];
  end

  always_ff @(posedge partial_clk) begin
    conj1 <= conj0;
  end

  always_ff @(posedge product_clk) begin
    conj2 <= conj1;
  end

  // Pass the valid bits on every cycle and each operation with its stage
  assign update_write = op_valid[3] && !op3.rotate && op3.fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
      write_valid <= 1'b0;
    end else begin
      op_valid <= {op_valid[2:0], issue_valid};
      write_valid <= update_write;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      op0 <= '0;
    end else begin
      op0 <= issue_op;
    end
  end

  always_ff @(posedge partial_clk) begin
    if (!rst_n) begin
      op1 <= '0;
    end else begin
      op1 <= op0;
    end
  end

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      op2 <= '0;
    end else begin
      op2 <= op1;
    end
  end

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      op3 <= '0;
    end else begin
      op3 <= op2;
    end
  end

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      op4 <= '0;
    end else begin
      op4.carrier <= op3.carrier;
      op4.term <= op3.term;
      op4.tap <= op3.tap;
    end
  end

  // Stage 4: rotated residual, rounded by 15 and saturated
  for (genvar k = 0; k < 2; k++) begin : g_rotated
    always_ff @(posedge clk) begin
      if (op_valid[3] && op3.rotate && op3.carrier == k) begin
        error_rotated[k] <= {sat16(20'(result_im >>> 15) + 20'(result_im[14])),
                             sat16(20'(result_re >>> 15) + 20'(result_re[14]))};
      end
    end
  end

  // Stage 4: update scaled by mu, one extra low bit keeps the round bit
  always_ff @(posedge scale_clk) begin
    scaled_re <= signed'({result_re, 1'b0}) >>> op3.shift;
    scaled_im <= signed'({result_im, 1'b0}) >>> op3.shift;
  end

  // Clock the update and the write port's address and mask ahead of every bank write. The swap
  // stream writes through the accumulate too, so the gate opens ahead of its writes to clear the update.
  dpd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((state == INIT) | (state == HOST) | swap_read_pipe[1] | write_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Stage 5: rounded update, zero when no update reaches the bank
  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      update_re <= 33'(scaled_re[PRODUCT_WIDTH+1:1] + (PRODUCT_WIDTH+1)'(scaled_re[0]));
      update_im <= 33'(scaled_im[PRODUCT_WIDTH+1:1] + (PRODUCT_WIDTH+1)'(scaled_im[0]));
    end else begin
      update_re <= '0;
      update_im <= '0;
    end
  end

  // Coefficient bank
  dpd_sram_1r1w #(
    .WORDS           (128),
    .WIDTH           (64),
    .OUTPUT_PIPELINE (1'b1)
  ) u_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (bank_read),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data),
    .read_valid (bank_read_valid),
    .write      (bank_write),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask)
  );

  // One-cycle accumulate from the read register to the write port, never pipelined
  assign accumulated = {sat32(36'(signed'(bank_read_data[63:32])) - 36'(update_im)),
                        sat32(36'(signed'(bank_read_data[31:0])) - 36'(update_re))};
  assign bank_write_data = write_direct ? direct_data : accumulated;

  // Bank port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      write_direct <= 1'b0;
    end else begin
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      write_direct <= 1'b0;
      case (state)
        INIT: begin
          bank_write <= 1'b1;
          write_direct <= 1'b1;
        end
        HOST: begin
          bank_read <= host_step == 3'd0 && !host_write;
          bank_write <= host_step == 3'd0 && host_write && !host_page;
          write_direct <= 1'b1;
        end
        default: begin
          bank_read <= swap_reading || (op_valid[2] && !op2.rotate);
          bank_write <= swap_read_pipe[1] || write_valid;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      INIT: begin
        direct_data <= '0;
      end
      HOST: begin
        bank_read_addr <= {host_page ? active_page : ~active_page, host_offset[6:1]};
        direct_data <= {host_wdata, host_wdata};
      end
      default: begin
        bank_read_addr <= swap_reading ? {active_page, swap_addr}
                                       : {~active_page, op2.carrier, op2.term, op2.tap};
      end
    endcase
  end

  always_ff @(posedge write_clk) begin
    case (state)
      INIT: begin
        bank_write_addr <= init_address;
        bank_write_mask <= '1;
      end
      HOST: begin
        bank_write_addr <= {~active_page, host_offset[6:1]};
        bank_write_mask <= host_offset[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
      end
      default: begin
        bank_write_addr <= swap_read_pipe[1] ? {~active_page, swap_addr_pipe[1]}
                                             : {~active_page, op4.carrier, op4.term, op4.tap};
        bank_write_mask <= '1;
      end
    endcase
  end

  // Engine sequence
  assign host_page = host_offset[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      init_address <= '0;
      bank_ready <= 1'b0;
      active_page <= 1'b0;
      host_step <= '0;
      swap_step <= '0;
    end else begin
      case (state)
        INIT: begin
          init_address <= init_address + 1'b1;
          if (init_address == 7'h7F) begin
            state <= RUN;
            bank_ready <= 1'b1;
          end
        end
        RUN: begin
          if (host_start) begin
            state <= HOST;
            host_step <= '0;
          end else if (swap_start) begin
            state <= SWAP;
            active_page <= ~active_page;
            swap_step <= '0;
          end
        end
        HOST: begin
          if (host_step != 3'd7) begin
            host_step <= host_step + 1'b1;
          end
          if (host_ack) begin
            state <= RUN;
          end
        end
        SWAP: begin
          swap_step <= swap_step + 1'b1;
          if (swap_step == LAST_STEP) begin
            state <= RUN;
          end
        end
        default: ;
      endcase
    end
  end

  // Keep a request until the residual FIFO has room for the access's drain
  assign host_take = (host_req || host_waiting) && pair_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_waiting <= 1'b0;
    end else if (host_take) begin
      host_waiting <= 1'b0;
    end else if (host_req) begin
      host_waiting <= 1'b1;
    end
  end

  // Host request and answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_ack <= 1'b0;
      if (host_take) begin
        host_pending <= 1'b1;
      end
      if (state == HOST && !host_ack && (host_write ? host_step == 3'd1 : bank_read_valid)) begin
        host_ack <= 1'b1;
        host_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HOST && bank_read_valid) begin
      host_rdata <= host_offset[0] ? bank_read_data[63:32] : bank_read_data[31:0];
    end
  end

  // Swap requests: by command, or due after the programmed number of sweeps (at least two), compared only
  // in the cycle that ends a sweep, so a disabled or frozen engine never becomes due. A command that is
  // pending when a swap starts is served by that swap.
  assign sweeps_done = 9'(sweeps_since_swap) + 9'(sweep_end);
  assign swap_due_now = sweep_end && swap_sweeps != '0 && sweeps_done >= 9'(swap_sweeps) && sweeps_done >= 9'd2;

  // Keep a command until the residual FIFO has room for the swap's stream
  assign command_take = (swap_command || command_waiting) && pair_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_waiting <= 1'b0;
    end else if (command_take) begin
      command_waiting <= 1'b0;
    end else if (swap_command) begin
      command_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_commanded <= 1'b0;
      swap_due <= 1'b0;
    end else begin
      swap_commanded <= command_take || (swap_commanded && !swap_start);
      swap_due <= state != SWAP && !(swap_start && due_ready) && (swap_due || swap_due_now);
    end
  end

  // Swap stream: read the new active page, copy each word to the new standby page and to the shadow taps
  assign swap_index = $bits(swap_index)'(swap_step);
  assign swap_addr = {32'(swap_index) >= TERMS * TAPS,
                      2'(32'(swap_index) / TAPS),
                      3'(32'(swap_index) % TAPS)};

  assign swap_reading = state == SWAP && swap_step < STREAM_STEPS;

  // Clock the stream's pipe and addresses during a swap only. The stream's last reads come four
  // steps before the swap ends, so the pipe leaves each swap empty and holds that outside it.
  dpd_clock_gate u_swap_gate (
    .clk         (clk),
    .enable      ((state == SWAP) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    if (!rst_n) begin
      swap_read_pipe <= '0;
    end else begin
      swap_read_pipe <= {swap_read_pipe[1:0], swap_reading};
    end
  end

  always_ff @(posedge swap_clk) begin
    swap_addr_pipe[0] <= swap_addr;
    swap_addr_pipe[1] <= swap_addr_pipe[0];
    swap_addr_pipe[2] <= swap_addr_pipe[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_we <= 1'b0;
      coef_switch <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      coef_we <= swap_read_pipe[2];
      coef_switch <= state == SWAP && swap_step == LAST_STEP;
      swap_done <= coef_switch;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_read_pipe[2]) begin
      coef_addr <= swap_addr_pipe[2];
      coef_data <= {coef16(bank_read_data[63:32]), coef16(bank_read_data[31:0])};
    end
  end

endmodule
