--- a/rtl/dpd_lms.sv
+++ b/rtl/dpd_lms.sv
@@ -657,7 +657,7 @@
   assign swap_due_now = swap_sweeps != '0 && sweeps_done >= 9'(swap_sweeps) && sweeps_done >= 9'd2;
 
   // Keep a command until the residual FIFO has room for the swap's stream
-  assign command_take = (swap_command || command_waiting) && pair_room;
+  assign command_take = swap_command || command_waiting;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
