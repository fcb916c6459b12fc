# FLAT TIMING
# The top's netlist with the four partitions' netlists, each level with its own extracted parasitics, one
# corner and one mode a session. The partitions are timed by their cells here, not by their views.
set corner $::env(LHE_CORNER)
set mode $::env(LHE_MODE)
set build $::env(LHE_BUILD)
set report $::env(LHE_REPORT)
set_thread_count $::env(LHE_THREADS)

# LIBRARIES
source flow/platform.tcl

# NETLISTS AND PARASITICS
read_verilog $build/lhe_partition/6_final.v
read_verilog $build/lhe_top/6_final.v
link_design -hier lhe_top
set ::LHE_MODE $mode
set ::clock_tree_built 1

# PORT REFERENCE
# The constraints count the port budgets from the mean clock arrival at the level's registers. In the top's
# own timing the partitions are macros and take no part in that mean, so the constraints are read here with
# the partitions' registers left out of it; with them, the reference moved about 45 ps later.
rename all_registers lhe_all_registers
proc all_registers {args} {
    set found [lhe_all_registers {*}$args]
    if {$::lhe_top_reference} {
        set found [lsearch -all -inline -not -glob [lmap pin $found {get_full_name $pin}] u_part*]
        set found [get_pins $found]
    }
    return $found
}
set ::lhe_top_reference 1
read_sdc constraints/lhe_top.sdc
set ::lhe_top_reference 0
# The partitions' own SRAM derates, which the top's constraints do not name
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]
set_propagated_clock [all_clocks]
read_spef $build/lhe_top/handoff/lhe_top_$corner.spef
foreach copy {0 1 2 3} {
    read_spef -path u_part$copy $build/lhe_partition/handoff/lhe_partition_$corner.spef
}

# ENDPOINT GROUPS
# Registers and macros of each partition copy and of the top, and the ports.
set partition_pins {}
set top_pins {}
foreach pin [all_registers -edge_triggered -level_sensitive -data_pins] {
    if {[string match u_part* [get_full_name $pin]]} {
        lappend partition_pins $pin
    } else {
        lappend top_pins $pin
    }
}
set partition_clocks {}
set top_clocks {}
foreach pin [all_registers -edge_triggered -level_sensitive -clock_pins] {
    if {[string match u_part* [get_full_name $pin]]} {
        lappend partition_clocks $pin
    } else {
        lappend top_clocks $pin
    }
}

report_parasitic_annotation
if {[info exists ::env(LHE_EXTRA)]} {
    source $::env(LHE_EXTRA)
}

# REPORTS
set channel [open $report w]
proc worst {channel label delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts $channel [format "%-28s %-4s %10s" $label $delay none]
        return
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack]}]
    puts $channel [format "%-28s %-4s %10.2f %s -> %s" $label $delay $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $channel "flat timing, corner $corner, mode $mode"
foreach delay {max min} {
    worst $channel all $delay
    worst $channel top_to_partition $delay -from $top_clocks -to $partition_pins
    worst $channel partition_to_top $delay -from $partition_clocks -to $top_pins
    worst $channel inputs_to_partition $delay -from [all_inputs] -to $partition_pins
    worst $channel partition_to_outputs $delay -from $partition_clocks -to [all_outputs]
    worst $channel inside_partitions $delay -from $partition_clocks -to $partition_pins
}
close $channel
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -from $partition_clocks -to $top_pins
report_checks -path_delay max -from $top_clocks -to $partition_pins
report_checks -path_delay min -from $top_clocks -to $partition_pins
