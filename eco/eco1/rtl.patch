--- a/rtl/dpd_deskew.sv
+++ b/rtl/dpd_deskew.sv
@@ -39,6 +39,7 @@
   output logic [31:0] pair_hi [2],
   output logic [31:0] pair_base [2],
   output logic [1:0]  pair_frozen,
+  output logic [1:0]  pair_room,
   input  logic [1:0]  pair_pop,
 
   // Released pairs for the capture buffers
@@ -338,7 +339,13 @@
     logic             full;
     logic             push;
 
+    logic [FIFO_AW:0] level;
+
     assign full = write_pointer == {~read_pointer[FIFO_AW], read_pointer[FIFO_AW-1:0]};
+
+    // Room for the pairs that arrive while a host bank access or a commanded swap holds the engine
+    assign level = write_pointer - read_pointer;
+    assign pair_room[band] = level <= (FIFO_AW + 1)'(HOST_LEVEL_LIMIT);
     assign push = stage2_valid && !full;
 
     always_ff @(posedge clk) begin
--- a/rtl/dpd_lms.sv
+++ b/rtl/dpd_lms.sv
@@ -11,6 +11,7 @@
   input  logic [31:0] pair_hi,
   input  logic [31:0] pair_base,
   input  logic        pair_frozen,
+  input  logic        pair_room,
   output logic        pair_pop,
   input  logic        frozen,
 
@@ -173,7 +174,11 @@
   state_t                    state;
   logic [6:0]                init_address;
   logic                      host_pending;
+  logic                      host_waiting;
+  logic                      host_take;
   logic                      swap_commanded;
+  logic                      command_waiting;
+  logic                      command_take;
   logic                      swap_due;
   logic                      swap_due_now;
   logic [8:0]                sweeps_done;
@@ -610,6 +615,19 @@
     end
   end
 
+  // Keep a request until the residual FIFO has room for the access's drain
+  assign host_take = (host_req || host_waiting) && pair_room;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      host_waiting <= 1'b0;
+    end else if (host_take) begin
+      host_waiting <= 1'b0;
+    end else if (host_req) begin
+      host_waiting <= 1'b1;
+    end
+  end
+
   // Host request and answer
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -617,7 +635,7 @@
       host_ack <= 1'b0;
     end else begin
       host_ack <= 1'b0;
-      if (host_req) begin
+      if (host_take) begin
         host_pending <= 1'b1;
       end
       if (state == HOST && !host_ack && (host_write ? host_step == 3'd1 : bank_read_valid)) begin
@@ -633,17 +651,30 @@
     end
   end
 
-  // Swap requests: by command, or due after the programmed number of sweeps (at least two). A swap that
-  // fell due at the end of a sweep goes ahead of a command that came with that last pair.
+  // Swap requests: by command, or due after the programmed number of sweeps (at least two). A command
+  // that is pending when a swap starts is served by that swap.
   assign sweeps_done = 9'(sweeps_since_swap) + 9'(sweep_end);
   assign swap_due_now = swap_sweeps != '0 && sweeps_done >= 9'(swap_sweeps) && sweeps_done >= 9'd2;
 
+  // Keep a command until the residual FIFO has room for the swap's stream
+  assign command_take = (swap_command || command_waiting) && pair_room;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      command_waiting <= 1'b0;
+    end else if (command_take) begin
+      command_waiting <= 1'b0;
+    end else if (swap_command) begin
+      command_waiting <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       swap_commanded <= 1'b0;
       swap_due <= 1'b0;
     end else begin
-      swap_commanded <= swap_command || (swap_commanded && !(swap_start && !due_ready));
+      swap_commanded <= command_take || (swap_commanded && !swap_start);
       swap_due <= state != SWAP && !(swap_start && due_ready) && (swap_due || swap_due_now);
     end
   end
--- a/rtl/dpd_pkg.sv
+++ b/rtl/dpd_pkg.sv
@@ -16,6 +16,7 @@
 
   // Residual pair FIFO
   localparam int PAIR_FIFO_DEPTH = 8;
+  localparam int HOST_LEVEL_LIMIT = 1;
 
   // Scan chains
   localparam int SCAN_CHAINS = 21;
--- a/rtl/keflavik_dpd.sv
+++ b/rtl/keflavik_dpd.sv
@@ -196,6 +196,7 @@
   logic [31:0] pair_base [2];
   logic [1:0]  pair_frozen;
   logic [1:0]  pair_pop;
+  logic [1:0]  pair_room;
   logic        capture_valid;
   logic [31:0] capture_data [4];
 
@@ -362,6 +363,7 @@
     .pair_hi       (pair_hi),
     .pair_base     (pair_base),
     .pair_frozen   (pair_frozen),
+    .pair_room     (pair_room),
     .pair_pop      (pair_pop),
     .capture_valid (capture_valid),
     .capture_data  (capture_data)
@@ -709,6 +711,7 @@
     .pair_hi      (pair_hi[0]),
     .pair_base    (pair_base[0]),
     .pair_frozen  (pair_frozen[0]),
+    .pair_room    (pair_room[0]),
     .pair_pop     (pair_pop[0]),
     .frozen       (frozen),
     .enable       (lms_enable[0]),
@@ -746,6 +749,7 @@
     .pair_hi      (pair_hi[1]),
     .pair_base    (pair_base[1]),
     .pair_frozen  (pair_frozen[1]),
+    .pair_room    (pair_room[1]),
     .pair_pop     (pair_pop[1]),
     .frozen       (frozen),
     .enable       (lms_enable[1]),
