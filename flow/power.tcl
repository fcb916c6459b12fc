# CHIP POWER
# The top's netlist with the four partitions' netlists, each level with its own extracted parasitics, and the
# switching activity of one bench run. The report gives the standard cells' power apart from the macros'.
set build $::env(LHE_BUILD)
set activity $::env(LHE_ACTIVITY)
set scope $::env(LHE_SCOPE)
set report $::env(LHE_REPORT)
set_thread_count $::env(LHE_THREADS)

# LIBRARIES
source flow/platform.tcl

# NETLISTS AND PARASITICS
read_verilog $build/lhe_partition/6_final.v
read_verilog $build/lhe_top/6_final.v
link_design -hier lhe_top
set ::LHE_MODE func
set ::clock_tree_built 1
read_sdc constraints/lhe_top.sdc
set_propagated_clock [all_clocks]
read_spef $build/lhe_top/handoff/lhe_top_TT.spef
foreach copy {0 1 2 3} {
    read_spef -path u_part$copy $build/lhe_partition/handoff/lhe_partition_TT.spef
}
report_parasitic_annotation

# ACTIVITY
# The simulator writes the activity of nets. The file read here also carries it on every pin of each cell.
read_saif -scope $scope $activity
report_activity_annotation
report_activity_annotation > $report.annotation

# POWER
report_power
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
set macro_power 0.0
foreach macro $macros {
    set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
}
report_power -instances $macros -highest_power_instances 5

# REPORT
set annotation [open $report.annotation]
set annotated 0
set unannotated -1
foreach line [split [read $annotation] "\n"] {
    if {[regexp {^saif\s+(\d+)} $line -> count]} {
        set annotated $count
    }
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} {
        set unannotated $count
    }
}
close $annotation

set channel [open $report w]
puts $channel "activity $activity"
puts $channel "corner $corner"
puts $channel "annotated_pins $annotated"
puts $channel "unannotated_pins $unannotated"
puts $channel [format "total_mw %.3f" [expr {1000.0 * $total}]]
puts $channel [format "macro_mw %.3f" [expr {1000.0 * $macro_power}]]
puts $channel "macros [llength $macros]"
puts $channel [format "stdcell_mw %.3f" [expr {1000.0 * ($total - $macro_power)}]]
close $channel
