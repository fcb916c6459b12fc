# HAND-OFF VIEWS
# A session writes either the parasitics of one corner or the constraints of one mode. read_sdc adds to what
# is loaded and clears nothing, so a second mode read into the same session keeps the first mode's case
# analysis (the partitions' chain outputs held at 0 in func would stay in the shift file). The kit's
# extraction rules hold a single process corner, so the parasitics of the three corners are equal.
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/6_final.odb

if {[info exists ::env(LHE_VIEW_MODE)]} {
    set mode $::env(LHE_VIEW_MODE)
    set folder [expr {[info exists ::env(LHE_SDC_FOLDER)] ? $::env(LHE_SDC_FOLDER) : "$out/handoff"}]
    file mkdir $folder
    set ::LHE_MODE $mode
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $folder/${level}_$mode.sdc
} else {
    file mkdir $out/handoff
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics
    write_spef $out/handoff/${level}_$corner.spef
}
