--- a/rtl/mfc.sv
+++ b/rtl/mfc.sv
@@ -100,8 +100,18 @@
     .rst      (rst_sync)
   );
 
-  // MBIST keeps the functional logic in reset while it owns the macros
-  assign rst = rst_sync || mbist_hold;
+  // MBIST keeps the functional logic in reset while it owns the macros, and for two cycles
+  // after, so that a hold that a TAP reset cuts short still leaves the links low for their
+  // window. The tail clears with the synchronized reset, because the hold's own flops have no
+  // reset and are unknown for some cycles after power-up.
+  logic [1:0] hold_tail;
+
+  always_ff @(posedge clk) begin
+    if (rst_sync) hold_tail <= '0;
+    else hold_tail <= {hold_tail[0], mbist_hold};
+  end
+
+  assign rst = rst_sync || mbist_hold || (|hold_tail);
 
   // TEST ACCESS
   mfc_tap u_tap (
--- a/rtl/mfc_fabric_request.sv
+++ b/rtl/mfc_fabric_request.sv
@@ -62,7 +62,7 @@
       link_seen <= fab_link_up;
       if (!fab_link_up) begin
         link_count <= link_count + 3'd1;
-        fab_link_up <= link_count == 3'd4;
+        fab_link_up <= link_count == 3'd5;
       end
     end
   end
--- a/rtl/mfc_refill.sv
+++ b/rtl/mfc_refill.sv
@@ -59,7 +59,7 @@
   state_t state_next;
 
   // LINK
-  logic [2:0] link_wait;
+  logic [3:0] link_wait;
   logic       link_early;
 
   always_ff @(posedge clk) begin
@@ -68,8 +68,8 @@
       link_early <= 1'b0;
       rfl_link_up <= 1'b0;
     end else begin
-      link_wait <= {link_wait[1:0], 1'b1};
-      link_early <= link_wait[2];
+      link_wait <= {link_wait[2:0], 1'b1};
+      link_early <= link_wait[3];
       rfl_link_up <= link_early;
     end
   end
