# CLOCK TREE STAGE
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/3_place.odb
set ::LHE_MODE func
read_sdc constraints/$level.sdc
source flow/wires.tcl
source flow/dont_use.tcl

# CLOCK TREE
# LVT buffers keep the insertion delay short at SS. Skew is bounded, because port budgets count from the mean
# arrival and registers on port paths must lie within 30 ps of it.
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_cell BUFx12f_ASAP7_75t_L
set cluster_diameter 40
# At the top the partitions' own insertion delay, about 230 ps in their timing views, sets the latency of every
# branch, so the top's registers hang about 600 ps deep. SLVT buffers and 25 um leaves keep the derated spread
# and the drift after routing small: with the partition's settings the top's registers spread 120 ps.
if {$level eq "lhe_top"} {
    set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    set root_cell BUFx12f_ASAP7_75t_SL
    set cluster_diameter 25
}
clock_tree_synthesis -buf_list $clock_cells -root_buf $root_cell -max_skew 25 -sink_clustering_size 24 \
    -sink_clustering_max_diameter $cluster_diameter
set_propagated_clock [all_clocks]

# Port budgets follow the tree: the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# REPAIR
# The make rule loads the slow and the fast corner here and in routing: hold into the SRAM pins is tightest at
# the fast corner, which the first sign-off run failed by 15 ps with SS-only repair.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $out/4_cts.odb
write_def $out/4_cts.def
