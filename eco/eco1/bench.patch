--- a/design.json
+++ b/design.json
@@ -110,7 +110,7 @@
       "+test=resets",
       "+test=backpressure",
       "+test=registers",
-      "+test=swap",
+      "+test=swap +then=hostrate",
       "+test=fullscale",
       "+test=skew",
       "+test=closedloop",
--- a/tb/dpd_tb_pkg.sv
+++ b/tb/dpd_tb_pkg.sv
@@ -562,6 +562,8 @@
     int slot_tag [RING];
     real slot_start [RING];
     int checked;
+    // slots whose basis is stored, which may run ahead of the checked outputs
+    int based;
     int started;
     real last_start;
     int out_taken_min;
@@ -758,6 +760,7 @@
       irq_mask = 0;
       irq_mask_log.force_value(0, t_assert);
       checked = 0;
+      based = 0;
       started = 0;
       last_start = -1.0e9;
       aligned = 0;
@@ -994,15 +997,25 @@
 
     // Delay-line samples written by time t, as a range
     function void written_at(real t, output int low, output int high);
-      int n;
-      low = started;
+      low = first_start_after(t - 20.0 * tc);
+      high = first_start_after(t - 5.0 * tc);
+    endfunction
+
+    // First slot that started after t, among those the ring still holds, found by halving because the model
+    // can run hundreds of slots behind while a host access waits
+    function int first_start_after(real t);
+      int low;
+      int high;
+      int middle;
+      low = started - RING + 1;
+      if (low < 0) low = 0;
       high = started;
-      n = started - 1;
-      while (n >= 0 && n >= started - 64) begin
-        if (slot_start[n % RING] + 20.0 * tc > t) low = n;
-        if (slot_start[n % RING] + 5.0 * tc > t) high = n;
-        n--;
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (slot_start[middle % RING] > t) high = middle;
+        else low = middle + 1;
       end
+      return low;
     endfunction
 
     // Output check of one slot
@@ -1066,6 +1079,13 @@
         process_lms(slot_time_hi(checked));
         if (pairs.size() > 0 && pairs[0].t_lo <= slot_time_hi(checked) && pairs[0].t_hi + BACKLOG * tc >= hold_from)
           break;
+        // A host action that the model cannot place yet holds such pairs too, while a pair can start an
+        // automatic swap. The action waits for the basis of its pairs, which is therefore stored ahead.
+        if (pairs.size() > 0 && accesses.size() > 0 && pairs[0].t_lo <= slot_time_hi(checked) &&
+            accesses[0].t_req <= pairs[0].t_hi + BACKLOG * tc && (swap_sweeps[0] != 0 || swap_sweeps[1] != 0)) begin
+          store_basis_ahead(now);
+          break;
+        end
         if (swap_unresolved(slot_time_hi(checked))) break;
         if (pairs.size() > 0 && pairs[0].relatch > relatch_resolved && pairs[0].t_lo <= slot_time_hi(checked)) break;
         if (!check_slot(checked)) begin
@@ -1080,6 +1100,24 @@
       end
     endfunction
 
+    // Basis of the slots after the checked ones, while no datapath setting can change under them
+    function void store_basis_ahead(real now);
+      int unsigned phases [CROSS_TERMS];
+      int br [CARRIERS][TERMS];
+      int bi [CARRIERS][TERMS];
+      int e;
+      if (based < checked) based = checked;
+      e = slot_dp_floor(checked);
+      if (e != dp.size() - 1) return;
+      while (based < in_count[0] && based < in_count[1] && based < in_count[2] && based < in_count[3] &&
+             slot_tag[based % RING] == based && slot_time_hi(based) < now - 400.0e3) begin
+        phases_for(based, e, phases);
+        basis_for(based, dp[e], phases, br, bi);
+        store_basis(based, br, bi, phases);
+        based++;
+      end
+    endfunction
+
     // A commanded swap not yet placed by the model may already drive this slot
     function bit swap_unresolved(real t);
       if (hold_from <= t) return 1;
@@ -1713,21 +1751,25 @@
       for (int c = 0; c < 2; c++)
         for (int tap = 0; tap < taps; tap++) begin
           s = int'(item.base) - loop_delay[2 * item.band + c] - tap;
-          if (s >= 0 && s < high && s >= checked) return 0;
+          if (s >= 0 && s < high && s >= basis_known()) return 0;
           // every delay that an unsettled branch may use
           foreach (branch[item.band][i]) begin
             s = int'(item.base) - branch[item.band][i].delay[c] - tap;
-            if (s >= 0 && s < high && s >= checked) return 0;
+            if (s >= 0 && s < high && s >= basis_known()) return 0;
             foreach (branch[item.band][i].wait_address[j])
               if (branch[item.band][i].wait_address[j] == A_LOOP_DELAY + 2 * item.band + c) begin
                 s = int'(item.base) - int'(branch[item.band][i].wait_value[j]) - tap;
-                if (s >= 0 && s < high && s >= checked) return 0;
+                if (s >= 0 && s < high && s >= basis_known()) return 0;
               end
           end
         end
       return 1;
     endfunction
 
+    function int basis_known();
+      return based > checked ? based : checked;
+    endfunction
+
     function bit sample_valid(int unsigned sample, int unsigned written);
       int unsigned depth;
       depth = written < 128 ? written : 128;
--- a/tb/keflavik_dpd_tb.sv
+++ b/tb/keflavik_dpd_tb.sv
@@ -8,6 +8,11 @@
   localparam real LANE_NOMINAL_PS = 4069.0;
   localparam real CFG_PS = 8000.0;
   localparam int ACK_BOUND = 32;
+  // Bank accesses of a band that swaps every one to three sweeps (Keflavik-DPD specification, section Host access wait)
+  localparam int ACK_BOUND_BANK_READ = 205;
+  localparam int ACK_BOUND_BANK_WRITE = 189;
+  localparam int ACK_BOUND_BANK_READ_3 = 36;
+  localparam int ACK_BOUND_BANK_WRITE_3 = 35;
 
   // Source modes
   localparam int SRC_OFF = 0;
@@ -29,6 +34,7 @@
 
   // Run options
   string test_name = "workload";
+  string then_name = "";
   int unsigned seed = 1;
   real core_ps = 941.18;
   real watchdog_ps = 1.0e9;
@@ -313,6 +319,14 @@
       model.check_outputs(now);
       model.process_lms(now - 120.0 * core_ps);
       deferred_checks(now);
+    end else begin
+      // With the model off, the source still moves on at each transfer
+      for (int k = 0; k < 4; k++)
+        if (s_tvalid[k] && s_tready[k] === 1'b1 && core_rst_n) begin
+          void'(src_queue_data[k].pop_front());
+          void'(src_queue_time[k].pop_front());
+          void'(src_queue_index[k].pop_front());
+        end
     end
 
     // Source
@@ -647,6 +661,7 @@
   real last_t_ack = 0.0;
   int reg_accesses = 0;
   bit host_check_bound = 1;
+  int last_ack_cycles = 0;
 
   // One process drives the port, so the access sequence is built once
   bit host_go = 0;
@@ -656,8 +671,19 @@
   int unsigned host_wdata = 0;
   int unsigned host_rdata = 0;
 
+  // Acknowledge bound of an access, which the band's swap interval sets for a bank access
+  function automatic int ack_bound(bit write, int address);
+    int sweeps;
+    if (!model_on || address < A_BANK || address >= A_BANK + 'h200) return ACK_BOUND;
+    sweeps = (model.register_read_value(A_LMS_CFG) >> (16 + 8 * ((address - A_BANK) / 256))) & 255;
+    if (sweeps == 3) return write ? ACK_BOUND_BANK_WRITE_3 : ACK_BOUND_BANK_READ_3;
+    if (sweeps != 1 && sweeps != 2) return ACK_BOUND;
+    return write ? ACK_BOUND_BANK_WRITE : ACK_BOUND_BANK_READ;
+  endfunction
+
   initial begin
     int cycles;
+    int bound;
     forever begin
       wait (host_go);
       host_go = 0;
@@ -667,18 +693,20 @@
       reg_addr <= 16'(host_address);
       reg_wdata <= host_wdata;
       last_t_req = $realtime;
+      bound = ack_bound(host_we, host_address);
       cycles = 0;
       do begin
         @(posedge cfg_clk);
         cycles++;
-        if (cycles == ACK_BOUND + 1 && host_check_bound && core_rst_n && cfg_rst_n)
-          fail($sformatf("register access to 0x%04h not acknowledged within %0d cfg_clk cycles", host_address, ACK_BOUND));
+        if (cycles == bound + 1 && host_check_bound && core_rst_n && cfg_rst_n)
+          fail($sformatf("register access to 0x%04h not acknowledged within %0d cfg_clk cycles", host_address, bound));
         if (cycles > 20000) begin
           fail($sformatf("register access to 0x%04h never acknowledged", host_address));
           abort_run = 1;
         end
       end while (reg_ack !== 1'b1 && !abort_run);
       last_t_ack = $realtime;
+      last_ack_cycles = cycles;
       host_rdata = reg_rdata;
       if (^reg_rdata === 1'bx) fail($sformatf("reg_rdata is unknown on the acknowledge of 0x%04h", host_address));
       reg_req <= 1'b0;
@@ -974,6 +1002,16 @@
   //--------------------------------------------------------------------------
   task automatic finish_run();
     int total;
+    close_checks();
+    total = total_errors();
+    $display("INFO %0t ps: %0s run ends, %0d errors", $realtime, test_name, total);
+    if (total == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL");
+    $finish;
+  endtask
+
+  // Let the model catch up and judge what it still holds
+  task automatic close_checks();
     int low;
     wait_ns(300.0);
     if (model_on) begin
@@ -993,11 +1031,6 @@
         fail($sformatf("%0d model decisions depended on timing the bench cannot resolve", model.ambiguous));
       if (loop_late > 0) $display("INFO %0d closed-loop residual words were formed before their output was checked", loop_late);
     end
-    total = total_errors();
-    $display("INFO %0t ps: %0s run ends, %0d errors", $realtime, test_name, total);
-    if (total == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL");
-    $finish;
   endtask
 
   // Watchdog, and the end of a run that cannot go on
@@ -1235,6 +1268,146 @@
   endfunction
 
   //--------------------------------------------------------------------------
+  // hostrate: host bank accesses back to back at the minimum swap interval
+  //--------------------------------------------------------------------------
+  localparam int HOST_RATE_ACCESSES = 24;
+
+  task automatic run_hostrate();
+    int band;
+    int offset;
+    int longest [2];
+    watchdog_ps = 200.0e6;
+    if (clocks_on) restart_core();
+    else power_up();
+
+    // Random residual words, so that every update shows in the bank
+    configure_datapath(1);
+    configure_loop(5, 5, 11, 11, 1, 1);
+    load_bank(0, 2000, 0);
+    load_bank(1, 2000, 0);
+    host_swap(3);
+    reg_write(A_CTRL, 3);
+    phy_mode = PHY_OPEN;
+    src_limit = -1;
+    start_traffic(SRC_RATE);
+    phy_start($realtime);
+    wait_aligned("lanes");
+    reg_write(A_IRQ_MASK, 32'h030);
+    overflow_watch = 1;
+    run_traffic(1.0, "hostrate settling");
+
+    // Alternate the bands with no gap: read a standby word, write the active page, read the word written
+    longest = '{0, 0};
+    for (int i = 0; i < HOST_RATE_ACCESSES; i++) begin
+      band = i % 2;
+      if ((i / 2) % 3 == 0) offset = used_offset(hash3(seed, 32'(i), 32'h71));
+      case ((i / 2) % 3)
+        0: reg_check(A_BANK + 256 * band + offset);
+        1: reg_write(A_BANK + 256 * band + 128 + offset, hash3(seed, 32'(i), 32'h72));
+        default: reg_check(A_BANK + 256 * band + 128 + offset);
+      endcase
+      if ((i / 2) % 3 == 1) longest[1] = last_ack_cycles > longest[1] ? last_ack_cycles : longest[1];
+      else longest[0] = last_ack_cycles > longest[0] ? last_ack_cycles : longest[0];
+      if (i % 6 == 5) progress($sformatf("hostrate, %0d accesses", i + 1));
+    end
+    $display("INFO longest reg_ack latency %0d cfg_clk cycles of a read (bound %0d), %0d of a write (bound %0d)",
+             longest[0], ACK_BOUND_BANK_READ, longest[1], ACK_BOUND_BANK_WRITE);
+    if (longest[0] <= ACK_BOUND && longest[1] <= ACK_BOUND)
+      fail("no bank access waited for room in the residual FIFO");
+
+    // No pair dropped: overflow bits clear, sweeps and every used word of both standby pages as the model has them
+    run_traffic(0.5, "hostrate after the accesses");
+    reg_expect(A_STATUS, 32'h0, 32'h30);
+    reg_check(A_STATUS);
+    reg_check(A_SWEEP_COUNT);
+    reg_check(A_SWEEP_COUNT + 1);
+    link_pause();
+    for (int b = 0; b < 2; b++)
+      for (int word = 0; word < 16 * taps; word++) reg_check(A_BANK + 256 * b + used_offset(word));
+    progress("hostrate, standby pages read");
+    drain();
+    run_command_rate();
+  endtask
+
+  // COMMAND swaps of both bands back to back, at the minimum swap interval. The model cannot place a COMMAND
+  // swap that meets pairs, so it judges all that it holds first and stays off: the checks here are at the
+  // ports (no residual FIFO overflow, every access acknowledged within its bound, the swaps served, the
+  // sweeps going on), and no bank word or output is compared.
+  localparam int HOST_RATE_COMMANDS = 48;
+
+  task automatic run_command_rate();
+    int unsigned sweeps_before [2];
+    int unsigned sweeps_after [2];
+    close_checks();
+    $display("INFO %0t ps: hostrate accesses end, %0d errors; COMMAND swaps follow with the model off", $realtime,
+             total_errors());
+    model_on = 0;
+    restart_core();
+    configure_datapath(1);
+    configure_loop(5, 5, 11, 11, 1, 1);
+    load_bank(0, 2000, 0);
+    load_bank(1, 2000, 0);
+    host_swap(3);
+    reg_write(A_CTRL, 3);
+    phy_mode = PHY_OPEN;
+    src_limit = -1;
+    start_traffic(SRC_RATE);
+    phy_start($realtime);
+    wait_aligned("command swaps");
+    reg_write(A_IRQ_MASK, 32'h030);
+    overflow_watch = 1;
+    wait_ns(1000.0);
+
+    // Commands at the port's pace, with a varying gap of up to 47 core cycles
+    $display("INFO %0t ps: COMMAND swaps begin", $realtime);
+    for (int i = 0; i < HOST_RATE_COMMANDS; i++) begin
+      reg_write(A_COMMAND, 3);
+      wait_core(int'(hash3(seed, 32'(i), 32'h73) % 48));
+    end
+    wait_ns(1000.0);
+    reg_expect(A_STATUS, 32'h0, 32'h30);
+    $display("INFO %0t ps: %0d COMMAND swaps of both bands, errors %0d", $realtime, HOST_RATE_COMMANDS, total_errors());
+
+    // Automatic swaps off: no swap_done without a command, and a command of each band alone is served
+    for (int b = 0; b < 2; b++) reg_read(A_SWEEP_COUNT + b, sweeps_before[b]);
+    reg_write(A_LMS_CFG, 11 | (11 << 8));
+    wait_ns(1000.0);
+    reg_write(A_STATUS, 32'h3 << S_SWAP_DONE);
+    wait_ns(1000.0);
+    reg_expect(A_STATUS, 32'h0, 32'h3 << S_SWAP_DONE);
+    host_swap(1);
+    host_swap(2);
+    for (int b = 0; b < 2; b++) begin
+      reg_read(A_SWEEP_COUNT + b, sweeps_after[b]);
+      if (sweeps_after[b] == sweeps_before[b]) fail($sformatf("band %0d completed no sweep after the COMMAND swaps", b));
+    end
+    reg_expect(A_STATUS, 32'h0, 32'h30);
+    $display("INFO %0t ps: COMMAND swaps served; sweeps %0d and %0d since the burst, errors %0d", $realtime,
+             sweeps_after[0] - sweeps_before[0], sweeps_after[1] - sweeps_before[1], total_errors());
+    overflow_watch = 0;
+    phy_link = 0;
+    src_mode = SRC_OFF;
+  endtask
+
+  // Offset of a used bank word, from any number
+  function automatic int used_offset(int unsigned number);
+    int tap;
+    tap = int'((number >> 4) % taps);
+    return int'(number % 2) | (tap << 1) | int'(((number >> 1) % 8) << 4);
+  endfunction
+
+  // Core reset between two tests of one run, with the traffic stopped
+  task automatic restart_core();
+    overflow_watch = 0;
+    phy_link = 0;
+    src_mode = SRC_OFF;
+    wait_ns(500.0);
+    core_reset(16.0);
+    poll_status(32'h000C0000, 32'h000C0000, 200, "bank_ready");
+    progress("core reset for the next test");
+  endtask
+
+  //--------------------------------------------------------------------------
   // restart: twenty link restarts with skew and clock offsets
   //--------------------------------------------------------------------------
   task automatic run_restart();
@@ -3495,16 +3668,8 @@
     phy_link = 0;
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    nco_init();
-    model = new(2, 941.18);
-    #1;
-    model.tc = core_ps;
-    $display("INFO test %0s, seed %0d, core period %0.2f ps", test_name, seed, core_ps);
-    check_arithmetic();
-    case (test_name)
+  task automatic run_test(input string name);
+    case (name)
       "workload": run_workload();
       "restart": run_restart();
       "resets": run_resets();
@@ -3517,8 +3682,30 @@
       "realign": run_realign();
       "settings": run_settings();
       "lanestart": run_lanestart();
-      default: fail($sformatf("unknown test %0s", test_name));
+      "hostrate": run_hostrate();
+      default: fail($sformatf("unknown test %0s", name));
     endcase
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
+    void'($value$plusargs("seed=%d", seed));
+    nco_init();
+    model = new(2, 941.18);
+    #1;
+    model.tc = core_ps;
+    $display("INFO test %0s, seed %0d, core period %0.2f ps", test_name, seed, core_ps);
+    check_arithmetic();
+    run_test(test_name);
+
+    // A second test after a core reset, which keeps the number of runs
+    if (then_name != "") begin
+      close_checks();
+      $display("INFO %0t ps: %0s test ends, %0d errors; %0s follows", $realtime, test_name, total_errors(), then_name);
+      test_name = then_name;
+      run_test(test_name);
+    end
     finish_run();
   end
 
