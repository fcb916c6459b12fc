# INPUTS
source scripts/drop_common.tcl
set platform $::env(PLATFORM_DIR)
set out $::env(LHE_OUT)
set case $::env(LHE_CASE)
set mode $::env(LHE_MACRO_POWER)
set scales [expr {[info exists ::env(LHE_SCALES)] ? $::env(LHE_SCALES) : 1}]
set supply_volts 0.7
file mkdir $out
set_thread_count $::env(LHE_THREADS)
if {$case ni {peak signoff}} {
    error "case '$case', expected peak or signoff"
}
if {[lindex $scales 0] != 1} {
    error "scales '$scales' must begin with 1, the power of the lists"
}
set limit_percent [limit_value $::env(LHE_TOP_LIMITS) limits ir_drop_pct]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(LHE_PARTITION_LEF)

# CURRENT TAPS
# Each partition's current enters the top where a top M7 strap crosses one of its pin straps. A tap cell with
# M6 pins stands at every such crossing and carries the current of the partition's cells nearest to it. The
# cell's abstract and timing view are written here, since the analysis links every instance to a view.
set handle [open $out/current_tap.lef w]
puts $handle "VERSION 5.8 ;
MACRO partition_current_tap
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.25 BY 0.25 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.25 0.25 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 0 0.25 0.25 ;
    END
  END VSS
END partition_current_tap
END LIBRARY"
close $handle
set handle [open $out/current_tap.lib w]
puts $handle "library (partition_current_tap) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  capacitive_load_unit (1, ff) ;
  leakage_power_unit : \"1nW\" ;
  nom_voltage : $supply_volts ;
  voltage_map (VDD, $supply_volts) ;
  voltage_map (VSS, 0) ;
  cell (partition_current_tap) {
    area : 0.0625 ;
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }
  }
}"
close $handle

read_lef $out/current_tap.lef
read_liberty $out/current_tap.lib
read_def $::env(LHE_TOP_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set tap_master [$db findMaster partition_current_tap]
set tap_size [$tap_master getWidth]

set_grid_resistance $platform

# PARTITION PIN STRAPS
# The top's layout holds a partition as its abstract, whose supply pins are M6 straps. Copies of those straps
# as top wires carry the current along each pin to the top's vias, as the metal does.
proc to_top {inst x y} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
        MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
        MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
        R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    }
    error "partition [$inst getName] has orientation [$inst getOrient]"
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lhe_partition"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    error "no lhe_partition instance in the top's layout"
}

set nets {VDD VSS}
set strap_rows {}
foreach inst $partitions {
    foreach name $nets {
        set wire [lindex [[$block findNet $name] getSWires] 0]
        set rows {}
        foreach pin [[[$inst getMaster] findMTerm $name] getMPins] {
            foreach box [$pin getGeometry] {
                lassign [to_top $inst [$box xMin] [$box yMin]] x0 y0
                lassign [to_top $inst [$box xMax] [$box yMax]] x1 y1
                odb::dbSBox_create $wire [$box getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
                lappend rows [expr {($y0 + $y1) / 2}]
            }
        }
        dict set strap_rows [$inst getName] $name [lsort -integer -unique $rows]
    }
}

set strap_columns {}
foreach name $nets {
    set columns {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
                lappend columns [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
    dict set strap_columns $name [lsort -integer -unique $columns]
}

proc nearest {values value} {
    set index [lsearch -bisect -integer $values $value]
    if {$index < 0} {
        return 0
    }
    if {$index + 1 < [llength $values] &&
        [lindex $values [expr {$index + 1}]] - $value < $value - [lindex $values $index]} {
        return [expr {$index + 1}]
    }
    return $index
}

# PARTITION POWER MAP
proc add_load {name point watts} {
    upvar $name load
    if {[dict exists $load $point]} {
        set watts [expr {[dict get $load $point] + $watts}]
    }
    dict set load $point $watts
}

# Cell places from the partition's routed DEF, in its own coordinates.
set components {}
set handle [open $::env(LHE_PARTITION_DEF)]
set inside 0
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
        dict set components [string map {\\ ""} $name] [list $master $x $y]
    }
}
close $handle
if {[dict size $components] == 0} {
    error "no component in $::env(LHE_PARTITION_DEF)"
}
set component_masters [dict map {name entry} $components {lindex $entry 0}]
set masters {}
foreach master [lsort -unique [dict values $component_masters]] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "partition cell $master has no abstract"
    }
    dict set masters $master $cell
}

# One list for every copy of the partition, or one list that stands for all of them.
set pattern $::env(LHE_PARTITION_POWER)
set partition_extra [macro_power $::env(LHE_PARTITION_LIMITS)]
set copy_cells {}
set copy_total {}
foreach inst $partitions {
    set part [$inst getName]
    set path [string map [list %s $part] $pattern]
    set listed [read_power $path]
    check_coverage $path $listed $component_masters
    set cells {}
    set total 0.0
    dict for {name entry} $components {
        lassign $entry master x y
        set cell [dict get $masters $master]
        set watts [instance_watts [lindex [dict get $listed $name] 1] $master $partition_extra $mode \
            [expr {[$cell getType] eq "BLOCK"}]]
        if {$watts != 0.0} {
            lappend cells [list $x $y [$cell getWidth] [$cell getHeight] $watts]
            set total [expr {$total + $watts}]
        }
    }
    dict set copy_cells $part $cells
    dict set copy_total $part $total
    puts [format "power %s: %.3f mW over %d cells (%s)" $part [expr {1e3 * $total}] [llength $cells] $path]
}

# A cell feeds the nearest crossing; a macro spreads its current over the crossings that it covers.
set spread [expr {5 * $dbu}]
set tap_watts {}
foreach inst $partitions {
    set part [$inst getName]
    foreach name $nets {
        set box [$inst getBBox]
        set columns {}
        foreach column [dict get $strap_columns $name] {
            if {$column > [$box xMin] && $column < [$box xMax]} {
                lappend columns $column
            }
        }
        set rows [dict get $strap_rows $part $name]
        set load {}
        foreach cell [dict get $copy_cells $part] {
            lassign $cell x y width height watts
            lassign [to_top $inst $x $y] x0 y0
            lassign [to_top $inst [expr {$x + $width}] [expr {$y + $height}]] x1 y1
            if {$width > $spread || $height > $spread} {
                set covered {}
                foreach column $columns {
                    if {$column >= min($x0, $x1) && $column <= max($x0, $x1)} {
                        foreach row $rows {
                            if {$row >= min($y0, $y1) && $row <= max($y0, $y1)} {
                                lappend covered [list $column $row]
                            }
                        }
                    }
                }
                if {[llength $covered] > 0} {
                    set share [expr {$watts / [llength $covered]}]
                    foreach point $covered {
                        add_load load $point $share
                    }
                    continue
                }
            }
            set point [list [lindex $columns [nearest $columns [expr {($x0 + $x1) / 2}]]] \
                [lindex $rows [nearest $rows [expr {($y0 + $y1) / 2}]]]]
            add_load load $point $watts
        }
        dict set tap_watts $part $name $load
    }
}

# TOP POWER
# The top's list holds the partitions at no power, or not at all; their current is in the taps.
set top_listed [read_power $::env(LHE_TOP_POWER)]
dict for {name entry} $top_listed {
    if {[lindex $entry 0] eq "lhe_partition"} {
        dict unset top_listed $name
    }
}
set top_placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lhe_partition"} {
        dict set top_placed [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
    }
}
check_coverage $::env(LHE_TOP_POWER) $top_listed $top_placed
set top_extra [macro_power $::env(LHE_TOP_LIMITS)]
set top_watts {}
set top_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "lhe_partition"} {
        continue
    }
    set watts [instance_watts [lindex [dict get $top_listed [string map {\\ ""} [$inst getName]]] 1] \
        [$master getName] $top_extra $mode [expr {[$master getType] eq "BLOCK"}]]
    lappend top_watts [$inst getName] $watts
    set top_total [expr {$top_total + $watts}]
}
set total_watts [expr {$top_total + [tcl::mathop::+ {*}[dict values $copy_total]]}]
puts [format "top cells: %.3f mW; with the partitions %.3f mW" [expr {$top_total * 1e3}] [expr {$total_watts * 1e3}]]

# SOURCES
# Each net is fed at the bump points of the committed bump file, on the top metal, as ideal supplies.
set handle [open $::env(LHE_BUMPS)]
set bump_text [read $handle]
close $handle
set sources {}
foreach line [split $bump_text "\n"] {
    if {[regexp {^\s*sources\.(\S+)\s*=(.*)$} $line -> name points]} {
        dict set sources $name [regexp -all -inline {\[\s*"(M\d)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $points]
    }
}
foreach name $nets {
    if {![dict exists $sources $name] || [llength [dict get $sources $name]] == 0} {
        error "$::env(LHE_BUMPS): no sources for $name"
    }
}

# SOLVE EACH NET
set results {}
foreach name $nets {
    set net [$block findNet $name]
    set taps {}
    foreach inst $partitions {
        set part [$inst getName]
        dict for {point watts} [dict get $tap_watts $part $name] {
            lassign $point x y
            set tap [odb::dbInst_create $block $tap_master "current_tap_${name}_${part}_${x}_${y}"]
            $tap setLocation [expr {$x - $tap_size / 2}] [expr {$y - $tap_size / 2}]
            $tap setPlacementStatus FIRM
            [$tap findITerm $name] connect $net
            lappend taps $tap $watts
        }
    }

    set handle [open $out/$name.vsrc w]
    set count 0
    foreach {match layer x y} [dict get $sources $name] {
        puts $handle "$x, $y, 0.2, [expr {$name eq "VDD" ? $supply_volts : 0.0}]"
        incr count
    }
    close $handle

    foreach scale $scales {
        foreach {inst watts} $top_watts {
            set_pdnsim_inst_power -inst $inst -power [expr {$scale * $watts}]
        }
        foreach {tap watts} $taps {
            set_pdnsim_inst_power -inst [$tap getName] -power [expr {$scale * $watts}]
        }
        foreach other $nets {
            set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? $supply_volts : 0.0}]
        }
        set file $out/${name}_x$scale.voltage.csv
        analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $file

        # Worst node, and worst node at the partitions' pins
        lassign [worst_drop $file $name $supply_volts current_tap_*] worst at pin_worst pin_at
        dict set results $name $scale [list [expr {100.0 * $worst / $supply_volts}] $at \
            [expr {100.0 * $pin_worst / $supply_volts}] $pin_at $count [expr {[llength $taps] / 2}]]
    }

    foreach {tap watts} $taps {
        odb::dbInst_destroy $tap
    }
}

# REPORT
set failed 0
set drops {}
set json_figures {}
foreach name $nets {
    foreach scale $scales {
        lassign [dict get $results $name $scale] percent at pin_drop pin_at count taps
        set power_mw [expr {1e3 * $scale * $total_watts}]
        if {$scale != 1} {
            set verdict AT
        } elseif {$case eq "signoff"} {
            set verdict CONSERVATIVE
        } else {
            set verdict [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                set failed 1
            }
        }
        if {$scale == 1} {
            dict set json_figures ir_drop_pct_$name $percent
            dict set json_figures pin_drop_pct_$name $pin_drop
        }
        puts [format "%s %s x%s: %.3f%% at %s; at the partitions' pins %.3f%% at %s; %.1f mW, %d sources,\
            %d taps (share %s%% at x1)" $verdict $name $scale $percent $at $pin_drop $pin_at $power_mw $count $taps \
            $limit_percent]
        lappend drops [format "{\"net\": \"%s\", \"scale\": %s, \"drop_pct\": %.5f, \"pin_drop_pct\": %.5f,\
            \"power_mw\": %.3f, \"at\": \"%s\", \"pin_at\": \"%s\"}" $name $scale $percent $pin_drop $power_mw \
            [string map {\\ \\\\ \" \\\"} $at] [string map {\\ \\\\ \" \\\"} $pin_at]]
    }
}
set worst_percent [expr {max([dict get $json_figures ir_drop_pct_VDD], [dict get $json_figures ir_drop_pct_VSS])}]
set pin_percent [expr {max([dict get $json_figures pin_drop_pct_VDD], [dict get $json_figures pin_drop_pct_VSS])}]
set json "\{\"level\": \"top\", \"case\": \"$case\", \"macro_power\": \"$mode\", \"limit_pct\": $limit_percent,\n"
append json " \"figures\": \{"
dict for {key value} $json_figures {
    append json [format "\"%s\": %.5f, " $key $value]
}
append json [format "\"ir_drop_pct\": %.5f, \"pin_drop_pct\": %.5f, \"power_mw\": %.3f\},\n" \
    $worst_percent $pin_percent [expr {1e3 * $total_watts}]]
append json " \"drops\": \[\n  [join $drops ",\n  "]\n\]\}\n"
set handle [open $out/figures.json w]
puts -nonewline $handle $json
close $handle
puts [format "power %.1f mW, worst %.3f%% at x1" [expr {1e3 * $total_watts}] $worst_percent]
puts "TOP DROP [expr {$case eq "signoff" ? "CONSERVATIVE" : ($failed ? "FAIL" : "PASS")}]"
exit $failed
