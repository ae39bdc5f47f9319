--- a/tb/mfc_tb_ring_stop.sv
+++ b/tb/mfc_tb_ring_stop.sv
@@ -54,7 +54,6 @@
   localparam int DISCARD_CYCLES = 12;               // cycle after the link's fall of the last discard
   longint fall_edge;                                // first edge that sampled the link low
   bit     discarding;
-  bit     window_waived;                            // set by the test where the hold is shorter than a reset
 
   // CREDIT OUTPUTS
   logic req_credit_out;
@@ -83,7 +82,6 @@
     injected = 0;
     fall_edge = -1;
     discarding = 0;
-    window_waived = 0;
     req_credit_out = 0;
     wd_credit_out = 0;
     late_credit = 0;
@@ -456,8 +454,7 @@
         req_owed_at_fall = req_credit_due.size();
         wd_owed_at_fall = wd_credit_due.size();
         fall_edge = t;
-        discarding = !window_waived;
-        if (window_waived) flush();
+        discarding = 1;
       end
       link_was_up = 0;
 
--- a/tb/mfc_tb_walker.sv
+++ b/tb/mfc_tb_walker.sv
@@ -38,13 +38,11 @@
   bit        link_was_up;
   longint    fall_edge;                             // first edge that sampled the link low
   bit        discarding;
-  bit        window_waived;                         // set by the test where the hold is shorter than a reset
 
   initial begin
     link_was_up = 0;
     fall_edge = -1;
     discarding = 0;
-    window_waived = 0;
     owed_answers = 0;
     showing = 0;
     not_ready_run = 0;
@@ -124,8 +122,7 @@
       if (checks_on && rfl_rsp_ready) fail("rfl_rsp_ready while rfl_link_up is low");
       if (link_was_up) begin
         fall_edge = t;
-        discarding = !window_waived;
-        if (window_waived && !walker_keep) owed.delete();
+        discarding = 1;
       end
       link_was_up = 0;
 
--- a/tb/mfc_tb_tests.svh
+++ b/tb/mfc_tb_tests.svh
@@ -196,6 +196,7 @@
     reg_read(FABRIC_STATUS, v);
     if (v[0] !== 1'b1) fail("fab_link_up not shown in FABRIC_STATUS after the TAP reset");
     check_idle();
+    link_window_report();
   endtask
 
   // LISTS
@@ -466,6 +467,7 @@
     walker_keep = 0;
     walker_ready_pct = 100;
     check_idle();
+    link_window_report();
   endtask
 
   // ORDERING
@@ -882,56 +884,67 @@
 
   // LINK WINDOW
   // Each link's low run is counted from the edge at which it falls to the edge at which it rises,
-  // for every reset of minimum length outside MBIST.
+  // for every fall while the checks are on, whatever the functional reset that caused it.
   localparam int RST_MIN_CYCLES = 8;
   localparam int LINK_LOW_MIN = RST_MIN_CYCLES + 4;
-  int     window_rst_low;                           // edges that sampled rst_n low
-  bit     window_link_up[2];                        // fab_link_up, rfl_link_up at the edge before
+  bit     window_link_up[2];                        // fab_link_up, rfl_link_up at the sample before
   longint window_fall[2];
-  bit     window_armed[2];
+  int     window_falls[2];
+  longint window_last[2];
   longint window_least[2];
+  realtime clk_edge_time;                           // latest rising edge of clk
 
   initial begin
-    window_rst_low = 0;
     window_link_up = '{0, 0};
     window_fall = '{-1, -1};
-    window_armed = '{0, 0};
+    window_falls = '{0, 0};
+    window_last = '{-1, -1};
     window_least = '{-1, -1};
+    clk_edge_time = 0;
   end
 
-  always @(posedge clk) begin
+  always @(posedge clk) clk_edge_time = $realtime;
+
+  // Sampled at the falling edge, half a cycle ahead of the ring stop and the walker, so that this
+  // check fails first and prints the figures before the simulator stops on the failure.
+  always @(negedge clk) begin
     automatic logic [1:0] links = {rfl_link_up, fab_link_up};
+    automatic bit short_window[2] = '{0, 0};
     for (int link = 0; link < 2; link++) begin
-      if (window_link_up[link] && links[link] === 1'b0) window_fall[link] = cycle;
-      if (!window_link_up[link] && links[link] === 1'b1 && window_armed[link]) begin
-        longint low;
-        low = cycle - window_fall[link];
-        if (low < LINK_LOW_MIN)
-          fail($sformatf("%s low for %0d cycles after a reset of minimum length, expected at least %0d",
-                         link == 0 ? "fab_link_up" : "rfl_link_up", low, LINK_LOW_MIN));
-        if (window_least[link] < 0 || low < window_least[link]) window_least[link] = low;
-        window_armed[link] = 0;
+      if (window_link_up[link] && links[link] === 1'b0 && checks_on) begin
+        window_fall[link] = cycle;
+        window_falls[link]++;
+      end
+      if (!window_link_up[link] && links[link] === 1'b1 && window_fall[link] >= 0) begin
+        window_last[link] = cycle - window_fall[link];
+        if (window_least[link] < 0 || window_last[link] < window_least[link]) window_least[link] = window_last[link];
+        short_window[link] = window_last[link] < LINK_LOW_MIN;
+        window_fall[link] = -1;
       end
       window_link_up[link] = links[link] === 1'b1;
     end
 
-    // a reset of minimum length whose fall took the link down
-    if (!rst_n) window_rst_low++;
-    else begin
-      if (window_rst_low == RST_MIN_CYCLES && checks_on && !bist_hold && !logic_held)
-        for (int link = 0; link < 2; link++)
-          if (!links[link] && window_fall[link] >= cycle - window_rst_low) window_armed[link] = 1;
-      window_rst_low = 0;
+    if (short_window[0] || short_window[1]) begin
+      link_window_figures();
+      for (int link = 0; link < 2; link++)
+        if (short_window[link])
+          fail($sformatf("%s low for %0d cycles after a functional reset, expected at least %0d",
+                         link == 0 ? "fab_link_up" : "rfl_link_up", window_last[link], LINK_LOW_MIN));
     end
   end
 
+  function automatic void link_window_figures();
+    if (window_least[0] >= 0) $display("FIGURE fab_link_low_cycles %0d", window_least[0]);
+    if (window_least[1] >= 0) $display("FIGURE rfl_link_low_cycles %0d", window_least[1]);
+  endfunction
+
   task automatic link_window_report();
     if (window_least[0] < 0 || window_least[1] < 0) begin
-      fail("bench: no reset of minimum length was measured on both links");
+      fail("bench: no link window was measured on both links");
       return;
     end
-    $display("FIGURE fab_link_low_cycles %0d", window_least[0]);
-    $display("FIGURE rfl_link_low_cycles %0d", window_least[1]);
+    $display("link windows measured: %0d of fab_link_up, %0d of rfl_link_up", window_falls[0], window_falls[1]);
+    link_window_figures();
   endtask
 
   // FUNCTIONAL RESET
@@ -1021,6 +1034,21 @@
       end
     reg_expect(FABRIC_STATUS, 32'h1, 32'h3);
     program_slb();
+
+    // one edge short of the minimum
+    // The synchronizer takes a minimum rst_n one edge late at its fall or one edge early at its
+    // rise when the edges of rst_n fall close to clk edges. Seven edges low stand in for both.
+    lat_min = 12;
+    lat_max = 80;
+    for (int round = 0; round < 4; round++) begin
+      for (int i = 0; i < 10; i++) begin
+        if (chance(15)) send(scoreboard::random_list(range(0, 29)));
+        else send(scoreboard::random_command(range(0, 29), 4096));
+      end
+      repeat (range(10, 300)) @(posedge clk);
+      reset_with_first_access(RST_MIN_CYCLES - 1);
+    end
+
     lat_min = 12;
     lat_max = 40;
     for (int i = 0; i < 12; i++) send(scoreboard::random_command(i));
@@ -1036,6 +1064,7 @@
     logic [31:0] v;
     logic [63:0] d;
     longint cycles;
+    int abort_after[$];
     limit_cycles = cycle + 400000;
     lat_min = 20;
     lat_max = 90;
@@ -1106,17 +1135,31 @@
     program_slb();
 
     // a TAP reset in each clk cycle of the crossing stops MBIST and frees the logic
-    // A hold that the TAP reset ends a few cycles after it starts is shorter than a reset of minimum
-    // length, and the links then rise before the window of the models ends, so they discard at once.
-    u_ring_stop.window_waived = 1;
-    u_walker.window_waived = 1;
-    for (int k = 0; k < 8; k++) begin
-      send(scoreboard::plain(k % 2, 3, 1024));
+    // Case k lowers trst_n in the cycle after the k-th edge that follows the first edge to sample
+    // the run bit, so case 0 is the shortest hold that starts the engine (5 edges). Case -1 lowers it
+    // before that edge, and the engine must not start.
+    // Every cycle is run up to k = 23, where the hold alone outlasts a minimum rst_n plus the 16
+    // settling cycles and the collars are on the engine. Later cases only lengthen the hold, so
+    // three more end the march, the drain and the finished engine.
+    abort_after.delete();
+    for (int k = -1; k <= 23; k++) abort_after.push_back(k);
+    abort_after.push_back(1000);
+    abort_after.push_back(2580);
+    abort_after.push_back(2600);
+    foreach (abort_after[i]) begin
+      int k = abort_after[i];
+      int falls[2] = window_falls;
+      send(scoreboard::plain(i % 2, 3, 1024));
       tap_ir(IR_MBIST_CTRL);
       tap_dr_shift(1, 64'd1, d);
       tap_dr_update();
-      wait_cycle(tap_update_cycle + k);
-      #(period_ns * 0.3);
+      if (k < 0) begin
+        #((clk_edge_time + period_ns - $realtime) / 2.0);
+        if (cycle != tap_update_cycle) fail("bench: trst_n of case -1 fell after the first edge that samples the run bit");
+      end else begin
+        repeat (k + 1) @(posedge clk);
+        #(period_ns * 0.3);
+      end
       trst_n = 0;
       #(80.0);
       trst_n = 1;
@@ -1127,13 +1170,21 @@
       if (rst_low_run == 0 && !cmd_ready) fail("cmd_ready low after the TAP reset released the logic");
       tap_idle();
       expect_bist_status('0);
+      if (k < 0) begin
+        if (window_falls[0] != falls[0] || window_falls[1] != falls[1])
+          fail("the links fell on an MBIST start that trst_n ended before the run bit was sampled");
+        $display("MBIST start ended by trst_n, case %0d: the engine did not start", k);
+      end else begin
+        if (window_falls[0] != falls[0] + 1 || window_falls[1] != falls[1] + 1)
+          fail($sformatf("case %0d of the MBIST start ended by trst_n did not take both links down once", k));
+        $display("MBIST start ended by trst_n, case %0d: fab_link_up low %0d cycles, rfl_link_up low %0d",
+                 k, window_last[0], window_last[1]);
+      end
       program_slb();
       send(scoreboard::plain(0, 4, 256));
       wait_sent();
       wait_done(32'h18);
     end
-    u_ring_stop.window_waived = 0;
-    u_walker.window_waived = 0;
 
     // rst_n in the crossing and after: MBIST runs on and its status stays
     for (int k = 1; k < 6; k += 3) begin
@@ -1616,6 +1667,7 @@
     test_barrier();
     test_dispatch();
     test_scan_mode();
+    link_window_report();
   endtask
 
   // BARRIER IN A HIGH QUEUE SLOT
