# Release 1.1's way of writing the hand-off constraints: every mode read into one session, one after the other
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set folder $::env(LHE_SDC_FOLDER)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/6_final.odb
file mkdir $folder

foreach mode {func shift capture mbist} {
    set ::LHE_MODE $mode
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $folder/${level}_$mode.sdc
}
