--- a/rtl/mfc_fabric_request.sv
+++ b/rtl/mfc_fabric_request.sv
@@ -62,7 +62,7 @@
       link_seen <= fab_link_up;
       if (!fab_link_up) begin
         link_count <= link_count + 3'd1;
-        fab_link_up <= link_count == 3'd3;
+        fab_link_up <= link_count == 3'd4;
       end
     end
   end
--- a/rtl/mfc_refill.sv
+++ b/rtl/mfc_refill.sv
@@ -59,14 +59,17 @@
   state_t state_next;
 
   // LINK
-  logic link_early;
+  logic [2:0] link_wait;
+  logic       link_early;
 
   always_ff @(posedge clk) begin
     if (rst) begin
+      link_wait <= '0;
       link_early <= 1'b0;
       rfl_link_up <= 1'b0;
     end else begin
-      link_early <= 1'b1;
+      link_wait <= {link_wait[1:0], 1'b1};
+      link_early <= link_wait[2];
       rfl_link_up <= link_early;
     end
   end
