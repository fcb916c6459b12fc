# INPUTS
source scripts/drop_common.tcl
set platform $::env(PLATFORM_DIR)
set out $::env(LHE_OUT)
set case $::env(LHE_CASE)
set mode $::env(LHE_MACRO_POWER)
set scales [expr {[info exists ::env(LHE_SCALES)] ? $::env(LHE_SCALES) : 1}]
set supply_volts 0.7
set nets {VDD VSS}
file mkdir $out
set_thread_count $::env(LHE_THREADS)
if {$case ni {peak signoff}} {
    error "case '$case', expected peak or signoff"
}
if {[lindex $scales 0] != 1} {
    error "scales '$scales' must begin with 1, the power of the list"
}
set limit_percent [limit_value $::env(LHE_PARTITION_LIMITS) limits ir_drop_pct]
set extra [macro_power $::env(LHE_PARTITION_LIMITS)]

read_db $::env(LHE_PARTITION_ODB)
set block [ord::get_db_block]
set_grid_resistance $platform

# SOURCES
# The partition's supply pins are its M6 straps, and the solver feeds a net at its pins as ideal supplies.
foreach name $nets {
    set boxes 0
    foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
            incr boxes [llength [$pin getBoxes]]
        }
    }
    if {$boxes == 0} {
        error "$name has no pin shape to feed it"
    }
    dict set pin_count $name $boxes
}

# POWER LISTS
# One list for every copy of the partition, or one list that stands for all of them.
set pattern $::env(LHE_PARTITION_POWER)
set copies [expr {[string match *%s* $pattern] ? $::env(LHE_COPIES) : "all"}]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
}
set copy_watts {}
foreach copy $copies {
    set path [string map [list %s $copy] $pattern]
    set listed [read_power $path]
    check_coverage $path $listed $placed
    set total 0.0
    set watts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set value [instance_watts [lindex [dict get $listed [string map {\\ ""} [$inst getName]]] 1] \
            [$master getName] $extra $mode [expr {[$master getType] eq "BLOCK"}]]
        lappend watts $inst $value
        set total [expr {$total + $value}]
    }
    dict set copy_watts $copy $watts
    dict set copy_total $copy $total
    puts [format "power %s: %.3f mW over %d instances (%s)" $copy [expr {1e3 * $total}] [dict size $placed] $path]
}

# SOLVE
set results {}
foreach copy $copies {
    foreach scale $scales {
        foreach {inst value} [dict get $copy_watts $copy] {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $value}]
        }
        foreach name $nets {
            foreach other $nets {
                set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? $supply_volts : 0.0}]
            }
            set file $out/${copy}_${name}_x$scale.voltage.csv
            analyze_power_grid -net $name -voltage_file $file
            lassign [worst_drop $file $name $supply_volts] worst at
            dict set results $copy $scale $name [list [expr {100.0 * $worst / $supply_volts}] \
                [expr {1e3 * $worst}] $at]
        }
    }
}

# REPORT
set failed 0
set drops {}
foreach copy $copies {
    foreach scale $scales {
        foreach name $nets {
            lassign [dict get $results $copy $scale $name] percent millivolts at
            set power_mw [expr {1e3 * $scale * [dict get $copy_total $copy]}]
            if {$scale != 1} {
                set verdict "AT"
            } elseif {$case eq "signoff"} {
                set verdict "CONSERVATIVE"
            } else {
                set verdict [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
                if {$verdict eq "FAIL"} {
                    set failed 1
                }
            }
            puts [format "%s %s %s x%s: %.3f%% (%.2f mV) at %s, %.1f mW, %d pin shapes (share %s%% at x1)" \
                $verdict $copy $name $scale $percent $millivolts $at $power_mw [dict get $pin_count $name] \
                $limit_percent]
            lappend drops [format "{\"copy\": \"%s\", \"net\": \"%s\", \"scale\": %s, \"drop_pct\": %.5f,\
                \"drop_mv\": %.4f, \"power_mw\": %.3f, \"at\": \"%s\"}" $copy $name $scale $percent $millivolts \
                $power_mw [string map {\\ \\\\ \" \\\"} $at]]
        }
    }
}
set handle [open $out/figures.json w]
puts $handle [format "{\"level\": \"partition\", \"case\": \"%s\", \"macro_power\": \"%s\", \"limit_pct\": %s,\
    \"drops\": \[\n  %s\n\]}" $case $mode $limit_percent [join $drops ",\n  "]]
close $handle
puts "PARTITION DROP [expr {$case eq "signoff" ? "CONSERVATIVE" : ($failed ? "FAIL" : "PASS")}]"
exit $failed
