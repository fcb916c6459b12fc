set out $::env(LHE_INSTANCES)
file mkdir $out
source flow/power.tcl

# INSTANCE LISTS
# A list for the top's own cells and one for each partition copy, named as in that level's layout. Linking
# makes each copy but the first a module of its own (lhe_partition_u_part1 and so on).
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ lhe_partition*" *] {
    lappend partitions [get_full_name $cell]
}
if {[llength $partitions] == 0} {
    error "no lhe_partition instance in the power session"
}
set lists {}
foreach level [concat lhe_top $partitions] {
    set handle [open $out/$level.tsv w]
    puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    dict set lists $level $handle
    dict set level_watts $level 0.0
    dict set level_count $level 0
}

set listed 0.0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set level lhe_top
    set slash [string first / $name]
    if {$slash > 0 && [dict exists $lists [string range $name 0 [expr {$slash - 1}]]]} {
        set level [string range $name 0 [expr {$slash - 1}]]
        set name [string range $name [expr {$slash + 1}] end]
    }
    set watts [sta::instance_power $inst $scene]
    puts [dict get $lists $level] [join [list [string map {\\ ""} $name] [get_property $inst ref_name] {*}$watts] \t]
    dict set level_watts $level [expr {[dict get $level_watts $level] + [lindex $watts 3]}]
    dict incr level_count $level
    set listed [expr {$listed + [lindex $watts 3]}]
}
dict for {level handle} $lists {
    close $handle
    puts [format "instances %s: %d, %.3f mW" $level [dict get $level_count $level] \
        [expr {1e3 * [dict get $level_watts $level]}]]
}

# The lists must add up to the session's own total.
if {abs($listed - $total) > 1e-6 * $total} {
    error [format "instance power adds up to %.3f mW, the design to %.3f mW" [expr {1e3 * $listed}] [expr {1e3 * $total}]]
}
puts [format "instances total: %.3f mW" [expr {1e3 * $listed}]]
