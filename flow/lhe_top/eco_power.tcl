# EDGE STRAPS
# The edge bump columns stand about 30 um inside the die and hold only two VSS bumps each, so the VSS strap
# on M9 next to each edge is widened to 1 um from the die edge, over VSS straps on M8 extended to the same
# line. The east VDD strap outside the last VSS strap is taken out to make room, since VDD at that edge has
# drop to spare. No strap under a bump pad changes.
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
odb::dbSBox_create $vss_wire $m9 $west_end [$west_strap yMin] [$west_strap xMin] [$west_strap yMax] STRIPE
odb::dbSBox_create $vss_wire $m9 [$east_strap xMax] [$east_strap yMin] $east_end [$east_strap yMax] STRIPE

# VIAS
# The new cuts continue the columns of the outermost strap's own array at the mesh's cut pitch (0.114 um),
# so that each crossing holds one even array, as the grid generator would draw it.
set template [[lindex $vss_vias 0] getBlockVia]
set params [$template getViaParams]
set spacing [$params getXCutSpacing]
set pitch [expr {[$params getXCutSize] + $spacing}]
set enclosure [$params getXTopEnclosure]

proc edge_via {columns} {
    global block template
    set name "edge_via8_${columns}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    set params [$template getViaParams]
    $params setNumCutCols $columns
    $params setXBottomEnclosure 0
    $via setViaParams $params
    return $via
}

set vss_m8 [layer_shapes $vss $m8]
set added 0
foreach side {west east} {
    set strap [expr {$side eq "west" ? $west_strap : $east_strap}]
    foreach old $vss_vias {
        if {[$old xMin] < [$strap xMin] || [$old xMax] > [$strap xMax]} {
            continue
        }
        set old_span [expr {[[[$old getBlockVia] getViaParams] getNumCutCols] * $pitch - $spacing}]
        lassign [$old getViaXY] x y
        set ends {}
        foreach m8_strap $vss_m8 {
            if {[$m8_strap yMin] <= $y && [$m8_strap yMax] >= $y} {
                lappend ends [$m8_strap xMin] [$m8_strap xMax]
            }
        }
        if {$side eq "west"} {
            set inner [expr {$x - $old_span / 2 - $spacing}]
            set outer [expr {max($west_end, [tcl::mathfunc::min {*}$ends]) + $enclosure}]
            set columns [expr {($inner - $outer + $spacing) / $pitch}]
            set centre [expr {$inner - ($columns * $pitch - $spacing) / 2}]
        } else {
            set inner [expr {$x + $old_span / 2 + $spacing}]
            set outer [expr {min($east_end, [tcl::mathfunc::max {*}$ends]) - $enclosure}]
            set columns [expr {($outer - $inner + $spacing) / $pitch}]
            set centre [expr {$inner + ($columns * $pitch - $spacing) / 2}]
        }
        if {$columns < 1} {
            continue
        }
        odb::dbSBox_create $vss_wire [edge_via $columns] $centre $y STRIPE
        incr added
    }
}
puts "edge straps: $added via arrays from M8 to M9"
