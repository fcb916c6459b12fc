# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps up the rows and M6 straps across them. The M6 straps are the partition's
# supply pins, which the top's M7 straps land on. The M5 pitch of 2.7 um halves the stretch of thin rail
# between straps; at 5.4 um the static drop in the logic was twice the partition's share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# Every SRAM has its supply pins on M4. M5 straps at 1.08 um cross them and join the M6 straps above, since
# the core grid's straps stop at the macro halo and left the banks fed from their edges. Above and below a
# macro the halo is 0.54 um, short of the rows' 1.08 um, so that the core straps reach the first rail past
# the macro; with equal halos that rail had no via over the macro's whole width.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.08 0.54 1.08 0.54} -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ROW-END STRAPS
# Rows stop 2.5 um short of a macro's sides, so a row that ends beside a macro is fed from one side only, by a
# strap up to a pitch away; its last cells (clock leaf buffers among them) dropped most. A strap of each net
# just inside every such row end, on M5 down to the rails and up to the M6 straps, feeds it from both sides.
# Each net is placed on its own: where a macro grid's strap of one net already stands inside the row end,
# only the other net is added, moved inward past it. Skipping the pair there had left the VDD rails between
# two table SRAMs 0.054 um short of their strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set core [$block getCoreArea]
set strap_width [ord::microns_to_dbu 0.12]
set strap_spacing [ord::microns_to_dbu 0.072]
set strap_step [expr {$strap_width + $strap_spacing}]
set end_inset [ord::microns_to_dbu 0.2]
set end_reach [ord::microns_to_dbu 1.0]
set overhang [ord::microns_to_dbu 0.1]

set ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} {
        dict lappend ends [list start [$box xMin]] [list [$box yMin] [$box yMax]]
    }
    if {[$box xMax] < [$core xMax]} {
        dict lappend ends [list end [$box xMax]] [list [$box yMin] [$box yMax]]
    }
}

set existing {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m5} {
                lappend existing [list $name [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
            }
        }
    }
}

set added 0
foreach key [lsort -index 1 -integer [dict keys $ends]] {
    lassign $key side edge
    set runs {}
    foreach span [lsort -integer -index 0 [dict get $ends $key]] {
        lassign $span bottom top
        if {[llength $runs] > 0 && [lindex $runs end 1] >= $bottom} {
            lset runs end 1 [expr {max([lindex $runs end 1], $top)}]
        } else {
            lappend runs [list $bottom $top]
        }
    }
    if {$side eq "start"} {
        set zone [list $edge [expr {$edge + $end_reach}]]
        set inward $strap_step
        set first [expr {$edge + $end_inset}]
        set offsets {VSS 0 VDD 1}
    } else {
        set zone [list [expr {$edge - $end_reach}] $edge]
        set inward [expr {-$strap_step}]
        set first [expr {$edge - $end_inset - $strap_width}]
        set offsets {VSS 1 VDD 0}
    }
    foreach run $runs {
        lassign $run row_bottom row_top
        set bottom [expr {max($row_bottom - $overhang, [$core yMin])}]
        set top [expr {min($row_top + $overhang, [$core yMax])}]
        dict for {name offset} $offsets {
            set served 0
            foreach box $existing {
                lassign $box net x0 x1 y0 y1
                if {$net eq $name && $x0 >= [lindex $zone 0] && $x1 <= [lindex $zone 1] && $y0 <= $row_bottom && $y1 >= $row_top} {
                    set served 1
                    break
                }
            }
            if {$served} {
                continue
            }
            for {set try $offset} {$try < $offset + 5} {incr try} {
                set x [expr {$first + $try * $inward}]
                set clash 0
                foreach box $existing {
                    lassign $box net x0 x1 y0 y1
                    if {$x0 < $x + $strap_width + $strap_spacing && $x1 > $x - $strap_spacing && $y0 < $top && $y1 > $bottom} {
                        set clash 1
                        break
                    }
                }
                if {!$clash} {
                    break
                }
            }
            if {$clash} {
                puts "row end at [ord::dbu_to_microns $edge] um: no room for a $name strap"
                continue
            }
            set wire [lindex [[$block findNet $name] getSWires] 0]
            odb::dbSBox_create $wire $m5 $x $bottom [expr {$x + $strap_width}] $top STRIPE
            lappend existing [list $name $x [expr {$x + $strap_width}] $bottom $top]
            incr added
        }
    }
}
puts "row-end straps: $added"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name row_ends -existing
add_pdn_connect -grid row_ends -layers {M2 M5}
add_pdn_connect -grid row_ends -layers {M5 M6}
pdngen
