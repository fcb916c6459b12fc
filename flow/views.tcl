# TIMING VIEWS AND LEF
# One corner a session, since with several corners loaded the fast view takes the slow clock-to-output. The
# constraints are read without their driving cells, which write_timing_model would count into every arc.
# The functional view holds no scan arcs, so a second session writes the shift view, whose scan arcs
# scripts/merge_views.py adds to the functional one.
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set stage $::env(LHE_VIEW_STAGE)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/$stage.odb
set mode $::env(LHE_VIEW_MODE)
set ::LHE_MODE $mode
set ::LHE_NO_DRIVER 1
# The top's constraints set their driving cells whatever ::LHE_NO_DRIVER says, so the command does nothing here.
rename set_driving_cell lhe_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$level.sdc
source flow/wires.tcl
if {[string match *place* $stage]} {
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing
}
file mkdir $out/views
write_timing_model -library_name ${level}_$corner $out/views/${level}_${corner}_$mode.lib
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
