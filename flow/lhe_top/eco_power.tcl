# EDGE STRAPS
# The edge bump columns stand about 30 um inside the die and hold only two VSS bumps each, so VSS straps on
# M9 are added between the outermost VSS strap and a line 1 um from each die edge, over VSS straps on M8
# extended to the same line. The east VDD strap outside the last VSS strap is taken out to make room, since
# VDD at that edge has drop to spare. No strap under a bump pad changes.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set vss [$block findNet VSS]
set vdd [$block findNet VDD]
set vss_wire [lindex [$vss getSWires] 0]
set edge_margin [ord::microns_to_dbu 1.0]
set west_end [expr {[$die xMin] + $edge_margin}]
set east_end [expr {[$die xMax] - $edge_margin}]

proc layer_shapes {net layer} {
    set shapes {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
                lappend shapes $shape
            }
        }
    }
    return $shapes
}

proc mesh_vias {net} {
    set vias {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] && [$shape getBlockVia] ne "NULL" && [[$shape getBlockVia] hasParams] &&
                [[[$shape getBlockVia] getViaGenerateRule] getName] eq "M9_M8"} {
                lappend vias $shape
            }
        }
    }
    return $vias
}

proc by_left {a b} {
    return [expr {[$a xMin] - [$b xMin]}]
}

# OUTERMOST STRAPS
set vss_straps [lsort -command by_left [layer_shapes $vss $m9]]
set west_strap [lindex $vss_straps 0]
set east_strap [lindex $vss_straps end]
set vss_vias [mesh_vias $vss]
if {[llength $vss_straps] == 0 || [llength $vss_vias] == 0} {
    error "no VSS straps or vias on M9"
}
if {[$west_strap xMin] <= $west_end || [$east_strap xMax] >= $east_end} {
    error "a VSS strap on M9 already reaches the edge line; the edge straps are drawn"
}
puts [format "edge straps: outermost VSS straps on M9 at x %.3f and %.3f um" \
    [ord::dbu_to_microns [expr {([$west_strap xMin] + [$west_strap xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$east_strap xMin] + [$east_strap xMax]) / 2}]]]

# VDD STRAPS IN THE EDGE SPACE
set removed_straps 0
set removed_vias 0
set vdd_vias [mesh_vias $vdd]
foreach strap [layer_shapes $vdd $m9] {
    if {[$strap xMax] > [$west_strap xMin] && [$strap xMin] < [$east_strap xMax]} {
        continue
    }
    foreach via $vdd_vias {
        if {[$via xMin] >= [$strap xMin] && [$via xMax] <= [$strap xMax]} {
            odb::dbSBox_destroy $via
            incr removed_vias
        }
    }
    odb::dbSBox_destroy $strap
    incr removed_straps
}
puts "edge straps: $removed_straps VDD straps and $removed_vias vias taken out on M9"

# M8 EXTENSIONS
set extended 0
foreach strap [layer_shapes $vss $m8] {
    if {[$strap xMin] > $west_end} {
        odb::dbSBox_create $vss_wire $m8 $west_end [$strap yMin] [$strap xMin] [$strap yMax] STRIPE
        incr extended
    }
    if {[$strap xMax] < $east_end} {
        odb::dbSBox_create $vss_wire $m8 [$strap xMax] [$strap yMin] $east_end [$strap yMax] STRIPE
        incr extended
    }
}
puts "edge straps: $extended VSS extensions on M8"

# M9 STRAPS
# M9 must be at most 2 um wide, so the space beside each outermost strap is filled with separate straps of
# the mesh's own width, at least 1 um apart (the M9 spacing between wide straps), and each one takes a copy
# of the outermost strap's via arrays.
set strap_width [expr {[$west_strap xMax] - [$west_strap xMin]}]
set min_space [ord::microns_to_dbu 1.0]
set grid [expr {max(1, [$tech getManufacturingGrid])}]

proc edge_straps {space width min_space grid} {
    set count [expr {$space / ($width + $min_space)}]
    if {$count < 1} {
        return {}
    }
    set gap [expr {(($space - $count * $width) / $count) / $grid * $grid}]
    set offsets {}
    for {set index 0} {$index < $count} {incr index} {
        lappend offsets [expr {$index * ($width + $gap)}]
    }
    return $offsets
}

set new_straps {}
foreach offset [edge_straps [expr {[$west_strap xMin] - $west_end}] $strap_width $min_space $grid] {
    set left [expr {$west_end + $offset}]
    lappend new_straps [list west [odb::dbSBox_create $vss_wire $m9 $left [$west_strap yMin] \
        [expr {$left + $strap_width}] [$west_strap yMax] STRIPE]]
}
foreach offset [edge_straps [expr {$east_end - [$east_strap xMax]}] $strap_width $min_space $grid] {
    set right [expr {$east_end - $offset}]
    lappend new_straps [list east [odb::dbSBox_create $vss_wire $m9 [expr {$right - $strap_width}] \
        [$east_strap yMin] $right [$east_strap yMax] STRIPE]]
}
foreach entry $new_straps {
    lassign $entry side strap
    puts [format "edge straps: M9 VSS strap from x %.3f to %.3f um" \
        [ord::dbu_to_microns [$strap xMin]] [ord::dbu_to_microns [$strap xMax]]]
}

# VIAS
# Every new strap crosses the same M8 straps as the outermost one, now extended to the edge line.
set vss_m8 [layer_shapes $vss $m8]
set added 0
foreach entry $new_straps {
    lassign $entry side strap
    set outermost [expr {$side eq "west" ? $west_strap : $east_strap}]
    set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
    foreach old $vss_vias {
        if {[$old xMin] < [$outermost xMin] || [$old xMax] > [$outermost xMax]} {
            continue
        }
        lassign [$old getViaXY] x y
        set width [expr {[$old xMax] - [$old xMin]}]
        set spans {}
        foreach m8_strap $vss_m8 {
            if {[$m8_strap yMin] <= $y && [$m8_strap yMax] >= $y} {
                lappend spans [list [$m8_strap xMin] [$m8_strap xMax]]
            }
        }
        set covered 0
        set reach {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$reach eq "" || $left > $reach} {
                set start $left
                set reach $right
            } else {
                set reach [expr {max($reach, $right)}]
            }
            if {$start <= $centre - $width / 2 && $reach >= $centre + $width / 2} {
                set covered 1
            }
        }
        if {!$covered} {
            error "no VSS strap on M8 under the new M9 strap at y [ord::dbu_to_microns $y] um"
        }
        odb::dbSBox_create $vss_wire [$old getBlockVia] $centre $y STRIPE
        incr added
    }
}
puts "edge straps: $added via arrays from M8 to M9"
