--- a/tb/mfc_tb_ring_stop.sv
+++ b/tb/mfc_tb_ring_stop.sv
@@ -50,6 +50,12 @@
   bit junk_while_down;                              // set by the test while rst_n is held low
   int injected;
 
+  // DISCARD WINDOW
+  localparam int DISCARD_CYCLES = 12;               // cycle after the link's fall of the last discard
+  longint fall_edge;                                // first edge that sampled the link low
+  bit     discarding;
+  bit     window_waived;                            // set by the test where the hold is shorter than a reset
+
   // CREDIT OUTPUTS
   logic req_credit_out;
   logic wd_credit_out;
@@ -75,6 +81,9 @@
     link_was_up = 0;
     junk_while_down = 0;
     injected = 0;
+    fall_edge = -1;
+    discarding = 0;
+    window_waived = 0;
     req_credit_out = 0;
     wd_credit_out = 0;
     late_credit = 0;
@@ -106,8 +115,6 @@
   endfunction
 
   function automatic void flush();
-    req_owed_at_fall = req_credit_due.size();
-    wd_owed_at_fall = wd_credit_due.size();
     for (int i = 0; i < RING; i++) begin
       rsp_edge[i] = -1;
       ack_edge[i] = -1;
@@ -446,10 +453,21 @@
       if (checks_on && fab_wd_valid) fail("fab_wd_valid while fab_link_up is low");
       if (link_was_up) begin
         scoreboard::kill_all(t);
-        flush();
+        req_owed_at_fall = req_credit_due.size();
+        wd_owed_at_fall = wd_credit_due.size();
+        fall_edge = t;
+        discarding = !window_waived;
+        if (window_waived) flush();
       end
       link_was_up = 0;
 
+      // The returns owed from before the fall are held until the last cycle of the window, so a
+      // link that rises early finds them still owed.
+      if (discarding && t - fall_edge + 1 == DISCARD_CYCLES) begin
+        flush();
+        discarding = 0;
+      end
+
       // the block must ignore all of these while the link is down
       fab_rsp_valid <= junk_while_down && chance(50);
       fab_rsp_tag <= 7'(rand32());
@@ -463,6 +481,12 @@
       wd_credit_out <= junk_while_down && chance(50);
     end else begin
       if (!link_was_up) begin
+        if (discarding) begin
+          fail($sformatf("fab_link_up rose %0d cycles after it fell, before the ring stop's last discard in cycle %0d",
+                         t - fall_edge, DISCARD_CYCLES));
+          flush();
+          discarding = 0;
+        end
         link_was_up = 1;
         for (int i = 0; i < FULL_REQ_CREDITS; i++) req_credit_due.push_back(t + 1);
         for (int i = 0; i < FULL_WD_CREDITS; i++) wd_credit_due.push_back(t + 1);
--- a/tb/mfc_tb_tests.svh
+++ b/tb/mfc_tb_tests.svh
@@ -880,6 +880,60 @@
     slb_high_readback();
   endtask
 
+  // LINK WINDOW
+  // Each link's low run is counted from the edge at which it falls to the edge at which it rises,
+  // for every reset of minimum length outside MBIST.
+  localparam int RST_MIN_CYCLES = 8;
+  localparam int LINK_LOW_MIN = RST_MIN_CYCLES + 4;
+  int     window_rst_low;                           // edges that sampled rst_n low
+  bit     window_link_up[2];                        // fab_link_up, rfl_link_up at the edge before
+  longint window_fall[2];
+  bit     window_armed[2];
+  longint window_least[2];
+
+  initial begin
+    window_rst_low = 0;
+    window_link_up = '{0, 0};
+    window_fall = '{-1, -1};
+    window_armed = '{0, 0};
+    window_least = '{-1, -1};
+  end
+
+  always @(posedge clk) begin
+    automatic logic [1:0] links = {rfl_link_up, fab_link_up};
+    for (int link = 0; link < 2; link++) begin
+      if (window_link_up[link] && links[link] === 1'b0) window_fall[link] = cycle;
+      if (!window_link_up[link] && links[link] === 1'b1 && window_armed[link]) begin
+        longint low;
+        low = cycle - window_fall[link];
+        if (low < LINK_LOW_MIN)
+          fail($sformatf("%s low for %0d cycles after a reset of minimum length, expected at least %0d",
+                         link == 0 ? "fab_link_up" : "rfl_link_up", low, LINK_LOW_MIN));
+        if (window_least[link] < 0 || low < window_least[link]) window_least[link] = low;
+        window_armed[link] = 0;
+      end
+      window_link_up[link] = links[link] === 1'b1;
+    end
+
+    // a reset of minimum length whose fall took the link down
+    if (!rst_n) window_rst_low++;
+    else begin
+      if (window_rst_low == RST_MIN_CYCLES && checks_on && !bist_hold && !logic_held)
+        for (int link = 0; link < 2; link++)
+          if (!links[link] && window_fall[link] >= cycle - window_rst_low) window_armed[link] = 1;
+      window_rst_low = 0;
+    end
+  end
+
+  task automatic link_window_report();
+    if (window_least[0] < 0 || window_least[1] < 0) begin
+      fail("bench: no reset of minimum length was measured on both links");
+      return;
+    end
+    $display("FIGURE fab_link_low_cycles %0d", window_least[0]);
+    $display("FIGURE rfl_link_low_cycles %0d", window_least[1]);
+  endtask
+
   // FUNCTIONAL RESET
   task automatic reset_with_first_access(int cycles);
     logic [31:0] v;
@@ -973,6 +1027,7 @@
     wait_sent();
     wait_done(32'hFFF);
     check_idle();
+    link_window_report();
   endtask
 
   // BUS AND TAP RESETS
@@ -1051,6 +1106,10 @@
     program_slb();
 
     // a TAP reset in each clk cycle of the crossing stops MBIST and frees the logic
+    // A hold that the TAP reset ends a few cycles after it starts is shorter than a reset of minimum
+    // length, and the links then rise before the window of the models ends, so they discard at once.
+    u_ring_stop.window_waived = 1;
+    u_walker.window_waived = 1;
     for (int k = 0; k < 8; k++) begin
       send(scoreboard::plain(k % 2, 3, 1024));
       tap_ir(IR_MBIST_CTRL);
@@ -1073,6 +1132,8 @@
       wait_sent();
       wait_done(32'h18);
     end
+    u_ring_stop.window_waived = 0;
+    u_walker.window_waived = 0;
 
     // rst_n in the crossing and after: MBIST runs on and its status stays
     for (int k = 1; k < 6; k += 3) begin
@@ -1097,6 +1158,7 @@
     tap_idle();
     expect_bist_status('0);
     check_idle();
+    link_window_report();
   endtask
 
   // RANDOM TRAFFIC
--- a/tb/mfc_tb_walker.sv
+++ b/tb/mfc_tb_walker.sv
@@ -33,7 +33,18 @@
   longint    last_request;
   longint    last_answer;
 
+  // DISCARD WINDOW
+  localparam int DISCARD_CYCLES = 12;               // cycle after the link's fall of the last discard
+  bit        link_was_up;
+  longint    fall_edge;                             // first edge that sampled the link low
+  bit        discarding;
+  bit        window_waived;                         // set by the test where the hold is shorter than a reset
+
   initial begin
+    link_was_up = 0;
+    fall_edge = -1;
+    discarding = 0;
+    window_waived = 0;
     owed_answers = 0;
     showing = 0;
     not_ready_run = 0;
@@ -111,6 +122,13 @@
     if (!rfl_link_up) begin
       if (checks_on && rfl_req_valid) fail("rfl_req_valid while rfl_link_up is low");
       if (checks_on && rfl_rsp_ready) fail("rfl_rsp_ready while rfl_link_up is low");
+      if (link_was_up) begin
+        fall_edge = t;
+        discarding = !window_waived;
+        if (window_waived && !walker_keep) owed.delete();
+      end
+      link_was_up = 0;
+
       // a walker that breaks the link rule holds these until the next request is outstanding
       if (walker_keep)
         foreach (owed[i]) begin
@@ -118,13 +136,28 @@
           owed[i].kept = 1;
           owed[i].due = 64'h7FFF_FFFF_FFFF;
         end
-      else owed.delete();
+
+      // A lawful walker holds what it owes until the last cycle of the window, so a link that rises
+      // early finds it still owed.
+      if (discarding && t - fall_edge + 1 == DISCARD_CYCLES) begin
+        if (!walker_keep) owed.delete();
+        discarding = 0;
+      end
       owed_answers = 0;
       showing = 0;
       not_ready_run = 0;
       rfl_rsp_valid <= 0;
       rfl_req_ready <= chance(walker_ready_pct);
     end else begin
+      if (!link_was_up) begin
+        if (discarding) begin
+          fail($sformatf("rfl_link_up rose %0d cycles after it fell, before the table walker's last discard in cycle %0d",
+                         t - fall_edge, DISCARD_CYCLES));
+          if (!walker_keep) owed.delete();
+          discarding = 0;
+        end
+        link_was_up = 1;
+      end
       if (checks_on && showing && rfl_rsp_ready) begin
         refill_log.push_back('{page_key(owed[0].vsid, int'(owed[0].page)), t, 1});
         if (owed[0].answer) begin
