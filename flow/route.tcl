# ROUTING STAGE
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set top_layer $::env(LHE_TOP_LAYER)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/4_cts.odb
set ::LHE_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/wires.tcl
source flow/dont_use.tcl

# GLOBAL ROUTE
# M1 carries only cell pins and rails, so signals start on M2. The tree is built for M5 wires; at the top,
# trunk nets on M2 and M3 added 125 ps of latency and 190 ps of spread, so its clocks start on M4.
set clock_bottom [expr {$level eq "lhe_top" ? "M4" : "M2"}]
set_routing_layers -signal M2-$top_layer -clock $clock_bottom-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $out/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_congestion_repair.rpt
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $out/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
set fillers {}
foreach flavor {R L SL} {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement
write_db $out/5_route.odb
write_def $out/5_route.def
