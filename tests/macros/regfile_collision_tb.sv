// Coefficient bank model collision test
`timescale 1ps/1ps

module regfile_collision_tb;

  logic        clk = 1'b0;
  logic        ren = 1'b0;
  logic [6:0]  raddr = 7'd0;
  logic        wen = 1'b0;
  logic [6:0]  waddr = 7'd0;
  logic [63:0] wdata = 64'd0;
  logic [63:0] wmask = 64'd0;
  wire  [63:0] rdata;
  logic [63:0] stored [8];
  int          errors = 0;
  bit          collide = 1'b0;
  bit          busy_start = 1'b0;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  always #500 clk = ~clk;

  // Drive one edge's accesses, then wait for the edge
  task automatic access(input bit do_read, input int read_at, input bit do_write, input int write_at,
                        input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    ren = do_read;
    raddr = 7'(read_at);
    wen = do_write;
    waddr = 7'(write_at);
    wdata = data;
    wmask = mask;
    @(posedge clk);
    #1;
    ren = 1'b0;
    wen = 1'b0;
  endtask

  task automatic expect_word(input int address, input logic [63:0] value);
    access(1'b1, address, 1'b0, 0, 64'd0, 64'd0);
    if (rdata !== value) begin
      errors++;
      $display("collision: address %0d read 0x%016h, expected 0x%016h", address, rdata, value);
    end
  endtask

  initial begin
    void'($value$plusargs("collide=%b", collide));
    void'($value$plusargs("busy_start=%b", busy_start));

    // Hold a read from the start when asked, so that no edge is idle and the model's check never arms
    ren = busy_start;

    // Fill a few words, each half with its own mask
    $display("collision: writing words 0 to 7");
    for (int a = 0; a < 8; a++) begin
      access(1'b0, 0, 1'b1, a, {32'(a + 100), 32'(a)}, {32'h0, 32'hFFFF_FFFF});
      access(1'b0, 0, 1'b1, a, {32'(a + 100), 32'(a)}, {32'hFFFF_FFFF, 32'h0});
      stored[a] = {32'(a + 100), 32'(a)};
    end

    // Read back, then read one word while another is written at the same edge
    $display("collision: reading back, with writes to other words at the same edges");
    for (int a = 0; a < 8; a++) expect_word(a, stored[a]);
    for (int a = 0; a < 7; a++) begin
      access(1'b1, a, 1'b1, a + 1, {32'hA5A5_0000, 32'(a)}, {64{1'b1}});
      if (rdata !== stored[a]) begin
        errors++;
        $display("collision: address %0d read 0x%016h beside a write to %0d", a, rdata, a + 1);
      end
      stored[a + 1] = {32'hA5A5_0000, 32'(a)};
    end
    for (int a = 0; a < 8; a++) expect_word(a, stored[a]);

    // Read and write one word at the same edge, which the model must reject
    if (collide) begin
      $display("collision: reading and writing address 5 at the same edge");
      access(1'b1, 5, 1'b1, 5, 64'h0123_4567_89AB_CDEF, {64{1'b1}});
      if ($isunknown(rdata)) $display("collision: the colliding read returned an unknown word");
      else begin
        errors++;
        $display("collision: the colliding read returned 0x%016h, not an unknown word", rdata);
      end
      expect_word(5, 64'h0123_4567_89AB_CDEF);
    end

    // The model's own error, not this count, fails the colliding run
    if (collide) $display("collision: forced collision done, %0d errors besides the model's", errors);
    else if (errors == 0) $display("collision: PASS");
    else $display("collision: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
