# INPUTS
set platform $::env(PLATFORM_DIR)
set out $::env(LHE_OUT)
set supply_volts 0.7
file mkdir $out
set_thread_count $::env(LHE_THREADS)

set limit_percent ""
set handle [open $::env(LHE_TOP_LIMITS)]
set section ""
foreach line [split [read $handle] "\n"] {
    regexp {^\s*\[([^\]]+)\]} $line -> section
    if {$section eq "limits"} {
        regexp {^\s*ir_drop_pct\s*=\s*([\d.]+)} $line -> limit_percent
    }
}
close $handle
if {$limit_percent eq ""} {
    error "$::env(LHE_TOP_LIMITS): no ir_drop_pct under limits"
}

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

# SHEET AND VIA RESISTANCE
# The platform gives each layer's resistance a micron of minimum-width wire and each via's a cut. A layer or
# via without a figure (M8, M9, V9) takes that of the nearest one below it, as the sign-off command does.
set per_micron {}
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set per_micron $layer [expr {$value * 1000.0}]
    }
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set per_micron $layer [expr {$value * 1000.0}]
    }
}
close $handle
set last_metal ""
set last_via 0.0
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING"} {
        if {[dict exists $per_micron $name]} {
            set ohms [expr {[dict get $per_micron $name] * [$layer getWidth] / double($dbu)}]
        } else {
            set ohms $last_metal
        }
        $layer setResistance $ohms
        set last_metal $ohms
    } elseif {[$layer getType] eq "CUT" && [regexp {^V\d$} $name]} {
        set ohms [expr {[dict exists $per_micron $name] ? [dict get $per_micron $name] : $last_via}]
        $layer setResistance $ohms
        set last_via $ohms
    }
}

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

# The limits add power.macro_mw to every instance of a macro, on top of its own power.
proc macro_power {path} {
    set extra {}
    set section ""
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
            continue
        }
        if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([-\d.]+)} $line -> cell milliwatts]} {
            dict set extra $cell [expr {$milliwatts * 1e-3}]
        }
    }
    close $handle
    return $extra
}
proc read_power {path} {
    set watts {}
    set handle [open $path]
    gets $handle header
    if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
        error "$path: unexpected header '$header'"
    }
    while {[gets $handle line] >= 0} {
        set fields [split $line "\t"]
        dict set watts [string map {\\ ""} [lindex $fields 0]] [lindex $fields end]
    }
    close $handle
    return $watts
}
set partition_watts [read_power $::env(LHE_PARTITION_POWER)]
set top_watts [read_power $::env(LHE_TOP_POWER)]
set partition_extra [macro_power $::env(LHE_PARTITION_LIMITS)]
set top_extra [macro_power $::env(LHE_TOP_LIMITS)]
set extra_watts 0.0

# Cell centres and sizes from the partition's routed DEF, in its own coordinates.
set cells {}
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
    if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $line -> name master x y orient]} {
        set name [string map {\\ ""} $name]
        if {![dict exists $partition_watts $name]} {
            continue
        }
        set watts [dict get $partition_watts $name]
        if {[dict exists $partition_extra $master]} {
            set watts [expr {$watts + [dict get $partition_extra $master]}]
            set extra_watts [expr {$extra_watts + [dict get $partition_extra $master]}]
        }
        if {$watts == 0.0} {
            continue
        }
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "partition cell $name has no master $master"
        }
        lappend cells [list $x $y [$cell getWidth] [$cell getHeight] $orient $watts]
    }
}
close $handle
set mapped_watts 0.0
foreach cell $cells {
    set mapped_watts [expr {$mapped_watts + [lindex $cell 5]}]
}
set listed_watts 0.0
foreach watts [dict values $partition_watts] {
    set listed_watts [expr {$listed_watts + $watts}]
}
set listed_watts [expr {$listed_watts + $extra_watts}]
if {abs($mapped_watts - $listed_watts) > 1e-6 * $listed_watts} {
    error "partition power placed on the layout ($mapped_watts W) differs from its list ($listed_watts W)"
}
puts [format "partition power: %.1f mW over %d cells" [expr {$mapped_watts * 1e3}] [llength $cells]]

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
        foreach cell $cells {
            lassign $cell x y width height orient watts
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

# POWER
set scale [expr {[info exists ::env(LHE_SCALE)] ? $::env(LHE_SCALE) : 1.0}]
set top_total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $top_watts $name] && $master ne "lhe_partition"} {
        set watts [dict get $top_watts $name]
        if {[dict exists $top_extra $master]} {
            set watts [expr {$watts + [dict get $top_extra $master]}]
        }
        set watts [expr {$scale * $watts}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set top_total [expr {$top_total + $watts}]
    }
}
set top_listed 0.0
dict for {name watts} $top_watts {
    set top_listed [expr {$top_listed + $scale * $watts}]
}
dict for {cell extra} $top_extra {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            set top_listed [expr {$top_listed + $scale * $extra}]
        }
    }
}
if {abs($top_total - $top_listed) > 1e-6 * $top_listed} {
    error "top power placed on the layout ([expr {$top_total * 1e3}] mW) differs from its list ([expr {$top_listed * 1e3}] mW)"
}
puts [format "top cells: %.1f mW" [expr {$top_total * 1e3}]]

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
            set_pdnsim_inst_power -inst [$tap getName] -power [expr {$scale * $watts}]
            lappend taps $tap
        }
    }

    set handle [open $out/$name.vsrc w]
    set count 0
    foreach {match layer x y} [dict get $sources $name] {
        puts $handle "$x, $y, 0.2, [expr {$name eq "VDD" ? $supply_volts : 0.0}]"
        incr count
    }
    close $handle
    foreach other $nets {
        set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? $supply_volts : 0.0}]
    }
    analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv

    # Worst node, and worst node at the partitions' pins.
    set worst 0.0
    set worst_at ""
    set pin_worst 0.0
    set pin_at ""
    set handle [open $out/$name.voltage.csv]
    gets $handle header
    while {[gets $handle line] >= 0} {
        lassign [split $line ","] instance terminal layer x y volts
        set drop [expr {$name eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "$instance ($x, $y)"
        }
        if {[string match current_tap_* $instance] && $drop > $pin_worst} {
            set pin_worst $drop
            set pin_at "$instance ($x, $y)"
        }
    }
    close $handle
    if {$worst_at eq ""} {
        error "$name: no node in $out/$name.voltage.csv"
    }
    dict set results $name [list [expr {100.0 * $worst / $supply_volts}] $worst_at \
        [expr {100.0 * $pin_worst / $supply_volts}] $pin_at $count [llength $taps]]

    foreach tap $taps {
        odb::dbInst_destroy $tap
    }
}

# REPORT
set failed 0
set worst_percent 0.0
set pin_percent 0.0
set total_mw [expr {1e3 * ($top_total + $scale * [llength $partitions] * $mapped_watts)}]
set json "\{\"figures\": \{"
foreach name $nets {
    lassign [dict get $results $name] percent at pin_drop pin_place count taps
    set verdict [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s %s: %.3f%% at %s (at most %s%%); at the partitions' pins %.3f%% at %s; %d sources, %d taps" \
        $verdict $name $percent $at $limit_percent $pin_drop $pin_place $count $taps]
    set worst_percent [expr {max($worst_percent, $percent)}]
    set pin_percent [expr {max($pin_percent, $pin_drop)}]
    append json [format "\"ir_drop_pct_%s\": %.5f, \"pin_drop_pct_%s\": %.5f, " $name $percent $name $pin_drop]
}
append json [format "\"ir_drop_pct\": %.5f, \"pin_drop_pct\": %.5f, \"power_mw\": %.3f, \"scale\": %.4f\}\}\n" \
    $worst_percent $pin_percent $total_mw $scale]
set handle [open $out/figures.json w]
puts -nonewline $handle $json
close $handle
puts [format "power %.1f mW, worst %.3f%%" $total_mw $worst_percent]
puts "TOP DROP [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
