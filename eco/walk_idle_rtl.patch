diff --git a/rtl/lhe_front.sv b/rtl/lhe_front.sv
index 3db2f31..1866238 100644
--- a/rtl/lhe_front.sv
+++ b/rtl/lhe_front.sv
@@ -699,7 +699,9 @@ module lhe_front
 
   // BUSY AND IDLE
   // Idle also waits for both ready outputs to be low, because an event can still be taken in the
-  // cycle after sleep rises.
+  // cycle after sleep rises. MBIST and the walk after it are checked too, since the banks and flow
+  // table drain before the walk has cleared the valid bits and the screen, and bist_active reaches
+  // this point two cycles after the partition's port.
   always_comb begin
     fe_busy = cmd_head_valid || cpl_head_valid || s1_cmd_valid || s1_cpl_valid || s2_cmd_valid ||
               s2_cpl_valid || s3_cmd_valid || s3_cpl_valid || lookup_hold || cfg_valid_q;
@@ -712,7 +714,8 @@ module lhe_front
     if (!rst_n) begin
       pwr_idle <= 1'b0;
     end else begin
-      pwr_idle <= sleep && drained && !fe_busy && !ev_cmd_ready && !ev_cpl_ready;
+      pwr_idle <= sleep && drained && !fe_busy && !initializing && !init_start && !ev_cmd_ready &&
+                  !ev_cpl_ready;
     end
   end
 
