// LMS engine beside release 1.2's
module lms_compare (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        pair_valid,
  input logic [31:0] pair_lo,
  input logic [31:0] pair_hi,
  input logic [31:0] pair_base,
  input logic        pair_frozen,
  input logic        pair_room,
  input logic        pair_pop,
  input logic        frozen,
  input logic        enable,
  input logic [4:0]  mu,
  input logic [7:0]  swap_sweeps,
  input logic        swap_command,
  input logic [31:0] rotation [2],
  input logic [6:0]  loop_delay [2],
  input logic [1:0]  delay_req,
  input logic [31:0] delay_sample [2],
  input logic        delay_word,
  input logic [63:0] delay_data [2],
  input logic [1:0]  delay_fresh,
  input logic        host_req,
  input logic        host_write,
  input logic [7:0]  host_offset,
  input logic [31:0] host_wdata,
  input logic        host_ack,
  input logic [31:0] host_rdata,
  input logic        coef_we,
  input logic [dpd_pkg::COEF_ADDR_WIDTH-1:0] coef_addr,
  input logic [31:0] coef_data,
  input logic        coef_switch,
  input logic        bank_ready,
  input logic        active_page,
  input logic        swap_done,
  input logic [31:0] sweep_count,
  input logic        bank_read,
  input logic [6:0]  bank_read_addr,
  input logic        bank_write,
  input logic [6:0]  bank_write_addr,
  input logic [63:0] bank_write_data,
  input logic [63:0] bank_write_mask
);

  logic        release_pair_pop;
  logic [1:0]  release_delay_req;
  logic [31:0] release_delay_sample [2];
  logic        release_delay_word;
  logic        release_host_ack;
  logic [31:0] release_host_rdata;
  logic        release_coef_we;
  logic [dpd_pkg::COEF_ADDR_WIDTH-1:0] release_coef_addr;
  logic [31:0] release_coef_data;
  logic        release_coef_switch;
  logic        release_bank_ready;
  logic        release_active_page;
  logic        release_swap_done;
  logic [31:0] release_sweep_count;

  dpd_lms_release12 u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .pair_valid   (pair_valid),
    .pair_lo      (pair_lo),
    .pair_hi      (pair_hi),
    .pair_base    (pair_base),
    .pair_frozen  (pair_frozen),
    .pair_room    (pair_room),
    .pair_pop     (release_pair_pop),
    .frozen       (frozen),
    .enable       (enable),
    .mu           (mu),
    .swap_sweeps  (swap_sweeps),
    .swap_command (swap_command),
    .rotation     (rotation),
    .loop_delay   (loop_delay),
    .delay_req    (release_delay_req),
    .delay_sample (release_delay_sample),
    .delay_word   (release_delay_word),
    .delay_data   (delay_data),
    .delay_fresh  (delay_fresh),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_offset  (host_offset),
    .host_wdata   (host_wdata),
    .host_ack     (release_host_ack),
    .host_rdata   (release_host_rdata),
    .coef_we      (release_coef_we),
    .coef_addr    (release_coef_addr),
    .coef_data    (release_coef_data),
    .coef_switch  (release_coef_switch),
    .bank_ready   (release_bank_ready),
    .active_page  (release_active_page),
    .swap_done    (release_swap_done),
    .sweep_count  (release_sweep_count)
  );

  longint cycles = 0;
  longint differences = 0;
  string  unit;

  initial begin
    unit = $sformatf("%m");
  end

  function automatic void differ(input string name, input string value, input string released);
    differences += 1;
    if (differences <= 10) begin
      $error("units: %s: %s is %s where release 1.2 gives %s at %0t", unit, name, value, released, $realtime);
    end
  endfunction

  // Compare every output at each falling edge
  always @(negedge clk) begin
    cycles += 1;
    if (pair_pop !== release_pair_pop) begin
      differ("pair_pop", $sformatf("%b", pair_pop), $sformatf("%b", release_pair_pop));
    end
    if (delay_req !== release_delay_req) begin
      differ("delay_req", $sformatf("%b", delay_req), $sformatf("%b", release_delay_req));
    end
    for (int k = 0; k < 2; k++) begin
      if (delay_sample[k] !== release_delay_sample[k]) begin
        differ($sformatf("delay_sample[%0d]", k), $sformatf("%h", delay_sample[k]),
               $sformatf("%h", release_delay_sample[k]));
      end
    end
    if (delay_word !== release_delay_word) begin
      differ("delay_word", $sformatf("%b", delay_word), $sformatf("%b", release_delay_word));
    end
    if (host_ack !== release_host_ack) begin
      differ("host_ack", $sformatf("%b", host_ack), $sformatf("%b", release_host_ack));
    end
    if (host_rdata !== release_host_rdata) begin
      differ("host_rdata", $sformatf("%h", host_rdata), $sformatf("%h", release_host_rdata));
    end
    if (coef_we !== release_coef_we) begin
      differ("coef_we", $sformatf("%b", coef_we), $sformatf("%b", release_coef_we));
    end
    if (coef_addr !== release_coef_addr) begin
      differ("coef_addr", $sformatf("%h", coef_addr), $sformatf("%h", release_coef_addr));
    end
    if (coef_data !== release_coef_data) begin
      differ("coef_data", $sformatf("%h", coef_data), $sformatf("%h", release_coef_data));
    end
    if (coef_switch !== release_coef_switch) begin
      differ("coef_switch", $sformatf("%b", coef_switch), $sformatf("%b", release_coef_switch));
    end
    if (bank_ready !== release_bank_ready) begin
      differ("bank_ready", $sformatf("%b", bank_ready), $sformatf("%b", release_bank_ready));
    end
    if (active_page !== release_active_page) begin
      differ("active_page", $sformatf("%b", active_page), $sformatf("%b", release_active_page));
    end
    if (swap_done !== release_swap_done) begin
      differ("swap_done", $sformatf("%b", swap_done), $sformatf("%b", release_swap_done));
    end
    if (sweep_count !== release_sweep_count) begin
      differ("sweep_count", $sformatf("%h", sweep_count), $sformatf("%h", release_sweep_count));
    end
  end

  // Compare the bank's accesses: both enables on every cycle, and the address, data and mask of each access
  always @(negedge clk) begin
    if (bank_read !== u_release.bank_read) begin
      differ("bank read", $sformatf("%b", bank_read), $sformatf("%b", u_release.bank_read));
    end
    if (bank_read === 1'b1 && bank_read_addr !== u_release.bank_read_addr) begin
      differ("bank read address", $sformatf("%h", bank_read_addr), $sformatf("%h", u_release.bank_read_addr));
    end
    if (bank_write !== u_release.bank_write) begin
      differ("bank write", $sformatf("%b", bank_write), $sformatf("%b", u_release.bank_write));
    end
    if (bank_write === 1'b1 && bank_write_addr !== u_release.bank_write_addr) begin
      differ("bank write address", $sformatf("%h", bank_write_addr), $sformatf("%h", u_release.bank_write_addr));
    end
    if (bank_write === 1'b1 && bank_write_data !== u_release.bank_write_data) begin
      differ("bank write data", $sformatf("%h", bank_write_data), $sformatf("%h", u_release.bank_write_data));
    end
    if (bank_write === 1'b1 && bank_write_mask !== u_release.bank_write_mask) begin
      differ("bank write mask", $sformatf("%h", bank_write_mask), $sformatf("%h", u_release.bank_write_mask));
    end
  end

  final begin
    $display("units: %s compared %0d cycles, %0d differences", unit, cycles, differences);
  end

endmodule
