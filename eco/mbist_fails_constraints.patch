--- a/constraints/lhe_top.sdc
+++ b/constraints/lhe_top.sdc
@@ -127,6 +127,11 @@
     -comment "MBIST status reaches tck through two-flop synchronizers and is read only after done has settled."
 set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_tap.u_status_sync.sync_meta*/D] \
     -comment "Hold is meaningless into a synchronizer's first stage."
+set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] \
+    -to [get_pins {u_tap.u_fails_sync.sync_meta*/D u_tap.fails_shift*/D}] \
+    -comment "The per-macro fail flags are captured on tck only while their synchronized valid flag is set, and they hold still from well before it rises until after it falls; one core period bounds the wires, as for the status."
+set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_tap.u_fails_sync.sync_meta*/D u_tap.fails_shift*/D}] \
+    -comment "The flags do not change while the capture is enabled, so hold does not apply."
 
 # AXI4-LITE TO CORE
 set_multicycle_path 2 -setup -end -from [get_cells u_axil.cmd_*] -to [get_clocks core_clk] \
