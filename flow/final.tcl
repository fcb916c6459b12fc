# FINAL TIMING AND VIEWS
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/5_route.odb
set ::LHE_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/wires.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# GATE FIGURES
# Read by scripts/flow_gate.py, which holds them to zero unless signoff/pending lists the miss.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/6_check_setup.rpt
check_placement -report_file_name $out/6_placement.rpt
# The top has no supply pins: it is fed at its bumps, which the sign-off configuration gives as sources.
set grid_options {}
if {$level eq "lhe_top"} {
    set grid_options -dont_require_terminals
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/6_grid_$net.rpt {*}$grid_options
}
write_verilog $out/6_final.v
write_def $out/6_final.def
write_db $out/6_final.odb
