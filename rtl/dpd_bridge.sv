// Register port bridge
module dpd_bridge
  import dpd_pkg::*;
(
  // Register port, cfg clock
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // Register access, core clock
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT,
    CFG_DONE
  } cfg_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKED
  } core_state_t;

  // Levels crossing each way
  cfg_state_t  cfg_state;
  logic        cfg_request;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_ack_seen;
  logic        core_busy_seen;
  logic        core_up_seen;
  logic        core_took;

  core_state_t core_state;
  logic        core_ack;
  logic        core_busy;
  logic        core_up;
  logic        request_seen;
  logic [5:0]  up_delay;
  logic [31:0] core_rdata;

  // cfg side
  dpd_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  dpd_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_busy),
    .q     (core_busy_seen)
  );

  dpd_sync u_up_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_up),
    .q     (core_up_seen)
  );

  dpd_sync u_irq_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (irq),
    .q     (reg_irq)
  );

  // Forward a request only once the core is up and has closed the previous one.
  // If the core goes down before it has taken the request, withdraw it and forward it again
  // once the core is up; only an access that the core had taken ends in the abort.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_request <= 1'b0;
      core_took <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          core_took <= 1'b0;
          if (reg_req && core_up_seen && !core_busy_seen && !core_ack_seen) begin
            cfg_request <= 1'b1;
            cfg_state <= CFG_WAIT;
          end
        end
        CFG_WAIT: begin
          core_took <= core_took || core_busy_seen;
          if (core_ack_seen || (!core_up_seen && (core_took || core_busy_seen))) begin
            cfg_request <= 1'b0;
            reg_ack <= 1'b1;
            cfg_state <= CFG_DONE;
          end else if (!core_up_seen) begin
            cfg_request <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
        CFG_DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
        default: cfg_state <= CFG_IDLE;
      endcase
    end
  end

  // Held words, stable while the request is forwarded
  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_IDLE) begin
      held_write <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Answer, zero when the core went down with the access taken
  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_WAIT) begin
      reg_rdata <= core_ack_seen ? core_rdata : '0;
    end
  end

  // Core side
  // Hold the request high through the core reset, so the first low seen after it is a real one.
  // The layout gives both stages the LVT scan flop, whose faster resolution the request needs at the
  // register port's highest rate.
  dpd_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_request),
    .q     (request_seen)
  );

  // After a reset, stay down for 64 cycles, then come up once the request level is seen low.
  // The cfg side sees every down level that long, so a low that it sees while a request waits
  // means the core went down after the request was forwarded.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_WAIT_LOW;
      up_delay <= '0;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      core_up <= 1'b0;
      access <= 1'b0;
    end else begin
      access <= 1'b0;
      case (core_state)
        CORE_WAIT_LOW: begin
          if (up_delay != '1) begin
            up_delay <= up_delay + 1'b1;
          end else if (!request_seen) begin
            core_up <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_seen) begin
            access <= 1'b1;
            core_busy <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (access_done) begin
            core_ack <= 1'b1;
            core_state <= CORE_ACKED;
          end
        end
        CORE_ACKED: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: core_state <= CORE_WAIT_LOW;
      endcase
    end
  end

  // Sample the held words once the request is seen high
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_ACCESS && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
