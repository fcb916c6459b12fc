# HAND-OFF VIEWS
# Parasitics of one corner a session, and in the slow corner's session the constraints of every mode as the
# timer reads them. The kit's extraction rules hold a single process corner, so the parasitics of the three
# corners are equal.
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/6_final.odb
file mkdir $out/handoff

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out/handoff/${level}_$corner.spef

if {$corner eq "SS"} {
    foreach mode {func shift capture mbist} {
        set ::LHE_MODE $mode
        set ::clock_tree_built 1
        read_sdc constraints/$level.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $out/handoff/${level}_$mode.sdc
    }
}
