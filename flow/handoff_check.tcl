# HAND-OFF SHIFT CONSTRAINTS
# Read as chip integration reads them, the shift SDC must time every partition chain output through the top to
# its scan_out port.
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/6_final.odb
read_spef $out/handoff/${level}_$corner.spef
read_sdc $::env(LHE_SDC_FILE)

set chain_outputs [get_pins u_part*/scan_out*]
set ports [get_ports scan_out*]
set expected [llength $chain_outputs]
set failed 0
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $chain_outputs -to $ports \
        -group_path_count [expr {2 * $expected}] -endpoint_path_count 1 -sort_by_slack]
    set endpoints {}
    foreach path $paths {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set endpoints [lsort -unique $endpoints]
    if {[llength $paths] == 0} {
        puts "FAIL chain outputs $corner $delay: no path from the $expected partition chain outputs to scan_out"
        set failed 1
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "chain outputs %s %s: %d of %d ports timed, worst slack %.2f ps at %s" $corner $delay \
        [llength $endpoints] $expected $slack [get_full_name [get_property $worst endpoint]]]
    if {[llength $endpoints] != $expected} {
        puts "FAIL chain outputs $corner $delay: [llength $endpoints] ports timed, expected $expected"
        set failed 1
    }
    if {$slack < 0} {
        puts "FAIL chain outputs $corner $delay: slack $slack ps"
        set failed 1
    }
}
puts "CHAIN OUTPUTS [expr {$failed ? "FAIL" : "PASS"}]"
