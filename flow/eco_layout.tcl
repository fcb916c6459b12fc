# FUNCTIONAL ECO ON THE ROUTED DATABASE
# The released routed database takes the cones of the changed registers from the new synthesis, as
# scripts/eco_diff.py wrote them: new cells are placed next to what they connect, every released cell is held
# where it stands, and only the nets whose pins changed are routed again.
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $::env(LHE_START)
# The port budgets are counted from the register nearest the mean clock arrival, which the constraints
# choose when they are read, so the released wires are extracted first, as sign-off reads them.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set ::LHE_MODE func
set ::clock_tree_built 1
read_sdc $::env(LHE_SDC)
set_propagated_clock [all_clocks]
source flow/wires.tcl
source flow/dont_use.tcl
source $::env(LHE_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $eco_prefix
set sequential {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)}
set physical {^(FILLER|DECAP|TAPCELL)}

# The router follows every edit from here, so that only the touched nets get new guides.
global_route -start_incremental

# The top's bump mesh gets its edge straps before any cell changes.
if {$level eq "lhe_top"} {
    source flow/lhe_top/eco_power.tcl
}

# CELLS BEFORE
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# NETS OF THE PATCH
proc patch_net {source} {
    global block
    set kind [lindex $source 0]
    switch -- $kind {
        net {
            set net [$block findNet [lindex $source 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $source 1]]
            }
        }
        register - macro - cell {
            set inst [$block findInst [lindex $source 1]]
            if {$inst eq "NULL"} {
                error "eco: [lindex $source 1] is not in the database"
            }
            set iterm [$inst findITerm [lindex $source 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${::prefix}q_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm [lindex $source 1]]
            if {$bterm eq "NULL"} {
                error "eco: port [lindex $source 1] not found"
            }
            set net [$bterm getNet]
        }
        default {
            error "eco: cannot connect a source of kind $kind"
        }
    }
    touch $net
    return $net
}

# ADDED REGISTERS
# Core-domain registers become scan flops, as the floorplan's swap made every other one. The TAP's and the
# synchronizers' first stages stay plain.
set added {}
set scan_added {}
foreach entry $eco_added_registers {
    lassign $entry name master template pins
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]
            && ![string match *u_tap* $name] && ![string match *sync_meta* $name]} {
        set master SDFHx${drive}_ASAP7_75t_${flavor}
        lappend scan_added $name
    }
    # Names read from a netlist keep their brackets escaped in the database, as the released registers' do.
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name of $master"
    }
    lappend added [list $inst $template $pins]
}
foreach entry $added {
    lassign $entry inst template pins
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [patch_net $source]
    }
}

# COPIED CONES
set copied {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name of $master"
    }
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [patch_net $source]
    }
    lappend copied $inst
}

# CHANGED SINKS
foreach entry $eco_sinks {
    lassign $entry kind name pin source
    if {$kind ne "cell"} {
        error "eco: sink $name of kind $kind is not handled"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: sink $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $source]
}
foreach name $eco_removed_registers {
    error "eco: removing the register $name is not handled"
}
puts "eco: [llength $added] registers added, [llength $scan_added] of them scan flops, [llength $copied] cells copied, [llength $eco_sinks] sinks moved to new cones"

# DEAD CELLS
# The old cones of the moved sinks now drive nothing. They are taken out until every cell has a load.
set removed_cells {}
set moved_cells {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp $sequential $master] || [regexp $physical $master] || [[$inst getMaster] isBlock]
                || [$inst isDoNotTouch]} {
            continue
        }
        set loaded 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set loaded 1
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    set loaded 1
                }
            }
        }
        if {$outputs == 0 || $loaded} {
            continue
        }
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        lappend removed_cells [list [$inst getName] $master "replaced cone"]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed_cells] cells of the old cones removed"

# FIRST PLACES
# Added registers stand in an array at the centre of the released cells of their module, two rows apart,
# so that a register file is not drawn out along the wires to its sources. Each copied cell then starts at
# the mean of the pins it connects to, repeated so that chains of new cells settle between their ends.
set new_insts [concat [lmap entry $added {lindex $entry 0}] $copied]
set core [$block getCoreArea]
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fresh [dict create]
foreach inst $new_insts {
    dict set fresh [$inst getName] 1
}
set modules [dict create]
foreach entry $added {
    set inst [lindex $entry 0]
    dict lappend modules [lindex [split [$inst getName] .] 0] $inst
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
dict for {module members} $modules {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$module.*" [$inst getName]] && ![dict exists $fresh [$inst getName]]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "eco: no released cell of $module to place its registers by"
    }
    set columns [expr {int(ceil(sqrt([llength $members] * 2.0)))}]
    set pitch 1500
    set origin_x [expr {$sum_x / $count - $columns * $pitch / 2}]
    set origin_y [expr {$sum_y / $count - ([llength $members] / $columns) * $row_height}]
    set index 0
    foreach inst $members {
        set x [expr {$origin_x + ($index % $columns) * $pitch}]
        set y [expr {$origin_y + ($index / $columns) * 2 * $row_height}]
        $inst setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] \
            [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
        $inst setPlacementStatus PLACED
        incr index
    }
    puts "eco: [llength $members] registers of $module placed around [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}] um"
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $copied {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {CLK SE}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[$other_inst getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [pin_point $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set x [expr {max([$core xMin], min([$core xMax] - 2000, $sum_x / $count))}]
        set y [expr {max([$core yMin], min([$core yMax] - 2000, $sum_y / $count))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
# CLOCKS OF THE ADDED REGISTERS
# Each register takes the clock of its template, an existing register of the same clock and module. Where
# more than a few join one leaf, they get leaf buffers of their own, copies of the template's leaf buffer
# on the same input net, at most 24 sinks each, so that their arrival matches the template's.
set groups [dict create]
foreach entry $added {
    lassign $entry inst template pins
    dict lappend groups $template $inst
}
set clock_buffers {}
set buffer_index 0
dict for {template members} $groups {
    set template_inst [$block findInst $template]
    if {$template_inst eq "NULL"} {
        error "eco: clock template $template not found"
    }
    set leaf [[$template_inst findITerm CLK] getNet]
    set driver "NULL"
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength $members] <= 4 || $driver eq "NULL" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
        foreach inst $members {
            [$inst findITerm CLK] connect $leaf
        }
        touch $leaf
        continue
    }
    set ordered [lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : ($ay < $by ? -1 : ($ay > $by)))}
    }}} $members]
    set chunks [expr {([llength $ordered] + 23) / 24}]
    set size [expr {([llength $ordered] + $chunks - 1) / $chunks}]

    # The leaf buffers hang on a branch buffer of their own, a copy of the one that drives the template's
    # leaf, on that buffer's input net. That net then carries one more input, whose delay falls on its whole
    # subtree alike; the leaf buffers on the template's own branch would slow its other leaves by 13 ps.
    set branch_driver [driver_of [[$driver findITerm A] getNet]]
    if {$branch_driver eq "NULL" || ![regexp {^(BUF|CLKBUF|HB)} [[[$branch_driver getInst] getMaster] getName]]} {
        error "eco: the leaf buffer [$driver getName] has no branch buffer ahead of it"
    }
    set branch_driver [$branch_driver getInst]
    set branch [odb::dbInst_create $block [$branch_driver getMaster] "${prefix}clock_branch_$buffer_index"]
    set trunk [odb::dbNet_create $block "${prefix}clock_branch_net_$buffer_index"]
    $trunk setSigType CLOCK
    set upper [[$branch_driver findITerm A] getNet]
    [$branch findITerm A] connect $upper
    [$branch findITerm Y] connect $trunk
    touch $upper
    set sum_x 0
    set sum_y 0
    foreach inst $ordered {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $branch setLocation [expr {$sum_x / [llength $ordered]}] [expr {$sum_y / [llength $ordered]}]
    $branch setPlacementStatus PLACED
    lappend clock_buffers $branch
    dict set fresh [$branch getName] 1
    for {set start 0} {$start < [llength $ordered]} {incr start $size} {
        set chunk [lrange $ordered $start [expr {$start + $size - 1}]]
        set buffer [odb::dbInst_create $block [$driver getMaster] "${prefix}clock_buffer_$buffer_index"]
        set net [odb::dbNet_create $block "${prefix}clock_net_$buffer_index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach inst $chunk {
            [$inst findITerm CLK] connect $net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
        lappend clock_buffers $buffer
        dict set fresh [$buffer getName] 1
        touch $trunk
        touch $net
        incr buffer_index
    }
}
set new_insts [concat $new_insts $clock_buffers]
puts "eco: [llength $clock_buffers] leaf clock buffers for the added registers"

# SCAN
# Each added scan flop joins the chain after the nearest chain flop whose successor has the same clock root,
# so that no lockup latch is passed. The added flops gather where their logic is, so the walk is then cut
# again into chains of equal length: only the cells at the moved cuts change their scan neighbours, and each
# chain's tail latch and output gate follow its new last flop.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set driver_inst [$driver getInst]
        if {![regexp {^(BUF|CLKBUF|HB|INV)} [[$driver_inst getMaster] getName]]} {
            return [$driver_inst getName]
        }
        set net [[$driver_inst findITerm A] getNet]
    }
}
proc scan_input {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] ? "SI" : ([string match DLL* [[$inst getMaster] getName]] ? "D" : "")}]
}
proc scan_output_net {inst} {
    foreach pin {QN Q Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "${::prefix}scan_[string map {\\ {} [ _ ] _ . _ $ _ / _} [$inst getName]]"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco: [$inst getName] has no scan output"
}
proc scan_predecessor {inst} {
    set net [[$inst findITerm [scan_input $inst]] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set driver_inst [$driver getInst]
        if {[regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]]} {
            set net [[$driver_inst findITerm A] getNet]
            continue
        }
        return [$driver_inst getName]
    }
    return ""
}
if {[llength $scan_added] > 0} {
    set next [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $fresh $name]} {
            continue
        }
        if {[string match SDFH* [[$inst getMaster] getName]] || [string match scan_*lockup_* $name]} {
            set before [scan_predecessor $inst]
            if {$before ne ""} {
                dict set next $before $name
            }
        }
    }
    set chains {}
    foreach inst [$block getInsts] {
        if {[regexp {^scan_in_gate_([0-9]+)$} [$inst getName] -> chain]} {
            lappend chains $chain
        }
    }
    set chains [lsort -integer $chains]
    if {[llength $chains] == 0} {
        error "eco: no scan chain heads found"
    }
    set walk [dict create]
    set total 0
    foreach chain $chains {
        set members {}
        set current scan_in_gate_$chain
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            if {$current eq "scan_lockup_$chain"} {
                break
            }
            lappend members $current
        }
        if {$current ne "scan_lockup_$chain"} {
            error "eco: chain $chain does not end in scan_lockup_$chain"
        }
        dict set walk $chain $members
        incr total [llength [lsearch -all -inline -glob -not $members scan_*]]
    }

    # Insertion after the nearest flop of the same clock root
    set roots [dict create]
    proc root_of {name} {
        global roots block
        if {![dict exists $roots $name]} {
            dict set roots $name [clock_root [$block findInst $name]]
        }
        return [dict get $roots $name]
    }
    foreach name $scan_added {
        set flop [$block findInst $name]
        lassign [$flop getLocation] flop_x flop_y
        set root [root_of $name]
        set best_chain ""
        set best_index 0
        set best_distance 0
        dict for {chain members} $walk {
            for {set index 0} {$index < [llength $members] - 1} {incr index} {
                set here [lindex $members $index]
                set there [lindex $members [expr {$index + 1}]]
                if {[string match scan_* $here] || [string match scan_* $there]} {
                    continue
                }
                lassign [[$block findInst $here] getLocation] x y
                set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                if {$best_chain ne "" && $distance >= $best_distance} {
                    continue
                }
                if {[root_of $here] ne $root || [root_of $there] ne $root} {
                    continue
                }
                set best_chain $chain
                set best_index $index
                set best_distance $distance
            }
        }
        if {$best_chain eq ""} {
            error "eco: no chain position for $name"
        }
        set members [dict get $walk $best_chain]
        dict set walk $best_chain [linsert $members [expr {$best_index + 1}] $name]
        set neighbour [$block findInst [lindex $members $best_index]]
        [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
        touch [[$neighbour findITerm SE] getNet]
        incr total
    }

    # Cuts of equal length over the whole walk
    set order {}
    foreach chain $chains {
        set order [concat $order [dict get $walk $chain]]
    }
    set cuts [dict create]
    set position 0
    set chain_index 0
    set flops_in 0
    set members {}
    foreach name $order {
        lappend members $name
        if {![string match scan_* $name]} {
            incr flops_in
        }
        set chain [lindex $chains $chain_index]
        set target [expr {($total * ($chain_index + 1)) / [llength $chains] - ($total * $chain_index) / [llength $chains]}]
        if {$flops_in == $target && $chain_index < [llength $chains] - 1} {
            dict set cuts $chain $members
            set members {}
            set flops_in 0
            incr chain_index
        }
    }
    dict set cuts [lindex $chains end] $members

    # Connections that changed
    set restitched {}
    foreach chain $chains {
        set sequence [concat [list scan_in_gate_$chain] [dict get $cuts $chain] [list scan_lockup_$chain]]
        for {set index 1} {$index < [llength $sequence]} {incr index} {
            set inst [$block findInst [lindex $sequence $index]]
            set before [lindex $sequence [expr {$index - 1}]]
            if {[scan_predecessor $inst] eq $before} {
                continue
            }
            set iterm [$inst findITerm [scan_input $inst]]
            touch [$iterm getNet]
            $iterm disconnect
            set net [scan_output_net [$block findInst $before]]
            $iterm connect $net
            touch $net
            lappend restitched [$inst getName]
        }
        set last [$block findInst [lindex $sequence end-1]]
        set latch [$block findInst scan_lockup_$chain]
        set clock [[$last findITerm CLK] getNet]
        if {[[$latch findITerm CLK] getNet] ne $clock} {
            [$latch findITerm CLK] disconnect
            [$latch findITerm CLK] connect $clock
            touch $clock
            lassign [$last getLocation] x y
            foreach tail [list $latch [$block findInst scan_out_gate_$chain]] {
                lappend moved_cells [list [$tail getName] [[$tail getMaster] getName] "scan re-cut, beside the chain's new last flop"]
                $tail setLocation $x $y
                dict set fresh [$tail getName] 1
                lappend new_insts $tail
                foreach iterm [$tail getITerms] {
                    touch [$iterm getNet]
                }
            }
        }
        set count [llength [lsearch -all -inline -glob -not [dict get $cuts $chain] scan_*]]
        puts "eco: chain $chain now holds $count flops"
    }
    puts "eco: [llength $restitched] scan inputs restitched"

    # Hold buffers on the old scan links may now drive nothing.
    set sweeping 1
    while {$sweeping} {
        set sweeping 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            lappend removed_cells [list [$inst getName] [[$inst getMaster] getName] "scan restitch"]
            odb::dbInst_destroy $inst
            set sweeping 1
        }
    }
}

set handle [open $out/eco_removed.txt w]
foreach entry $removed_cells {
    puts $handle [join $entry "\t"]
}
close $handle
set handle [open $out/eco_moved.txt w]
foreach entry $moved_cells {
    puts $handle [join $entry "\t"]
}
close $handle

# LEGAL PLACES
# Fill and decap cells are taken out, every released cell is fixed, and the placer spreads only the new cells
# from their first places; they are then legalized with the released cells locked, which stay locked
# through repair, since repair otherwise moves neighbours aside for its buffers. Fill goes back after routing.
set fill_removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical $master] && ![string match TAPCELL* $master]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill and decap cells taken out"
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -skip_initial_place -incremental -density $::env(LHE_DENSITY)
detailed_placement
check_placement
write_db $out/eco_edit.odb
if {[info exists ::env(LHE_ECO_STOP)]} {
    exit
}

# REPAIR OF THE NEW PATHS
# Only the new cells and the nets they touch may change; every released cell and net is held. First on
# placement estimates, then once more on the extracted wires of the first route.
proc hold_released {} {
    global block fresh touched
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
            lappend nets [get_nets [$net getName]]
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $fresh [$inst getName]]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    return [list $nets $cells]
}
proc repair_new_paths {setup_margin hold_margin} {
    lassign [hold_released] nets cells
    set_dont_touch $nets
    set_dont_touch $cells
    report_worst_slack -max
    report_worst_slack -min
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin
    # Shift mode: the new scan links take hold buffers where the chains were cut again. The constraints
    # hold the partitions' chain outputs at 0 outside shift, so that is lifted here as well.
    unset_case_analysis [get_ports {test_mode scan_en}]
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    if {$::level eq "lhe_top"} {
        unset_case_analysis [get_pins u_part*/scan_out*]
    }
    repair_timing -hold -hold_margin $hold_margin
    unset_case_analysis [get_ports {test_mode scan_en}]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    if {$::level eq "lhe_top"} {
        set_case_analysis 0 [get_pins u_part*/scan_out*]
    }
    unset_dont_touch $cells
    unset_dont_touch $nets
    report_worst_slack -max
    report_worst_slack -min
}
proc note_new_cells {} {
    global block released fresh
    foreach inst [$block getInsts] {
        if {![dict exists $released [$inst getName]] && ![dict exists $fresh [$inst getName]]} {
            dict set fresh [$inst getName] 1
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
}
proc snapshot {} {
    global block fresh
    set cells [dict create]
    foreach name [dict keys $fresh] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set cells $name [list [$inst getLocation] [[$inst getMaster] getName]]
        }
    }
    return $cells
}
set setup_margin 15
set hold_margin 10
estimate_parasitics -placement
repair_new_paths $setup_margin $hold_margin
note_new_cells
detailed_placement
write_def $out/eco_place.def
write_db $out/eco_place.odb
# The layout check reads the ECO's placed layout as the level's placed stage.
file copy -force $out/eco_place.def $out/3_place.def

# ROUTING OF THE TOUCHED NETS
proc route_nets {nets stage} {
    global block out
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $out/eco_congestion_$stage.rpt
    detailed_route -output_drc $out/eco_route_drc_$stage.rpt -bottom_routing_layer M2 \
        -top_routing_layer $::env(LHE_TOP_LAYER)
}
route_nets $touched 1

# ROUTED REPAIR
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set before [snapshot]
global_route -start_incremental
repair_new_paths $setup_margin $hold_margin

# Hold repair leaves a few ends under the margin; each gets buffers of its own ahead of its pin, one for
# about 10 ps of hold at FF.
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp $sequential [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack >= $hold_margin} {
            continue
        }
        set count [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin \
                -buffer_name ${prefix}hold_$hold_buffers -net_name ${prefix}hold_net_$hold_buffers
            incr hold_buffers
        }
    }
}
puts "eco: $hold_buffers hold buffers at the ends that repair left under $hold_margin ps"
report_worst_slack -min

# RELEASED EVENT PATHS
# The partition's ECO changes its timing views by up to a picosecond, through the load that its rerouted nets
# add beside its clock trunk, and the top's event inputs into the partitions hold the least setup margin of the
# released paths. Where one of them reads under LHE_ECO_EVENT_FLOOR ps here, its hold buffers are taken down
# to BUFx2 one at a time, each kept only while the partition pin holds 20 ps of hold.
set resized_cells {}
if {[info exists ::env(LHE_ECO_EVENT_FLOOR)]} {
    set paths [find_timing_paths -path_delay max -from [get_ports ev*] -to [get_pins u_part*/ev_*] \
        -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
        set path [lindex $paths 0]
        puts [format "eco: worst released event input %s at %.2f ps setup" \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach path $paths {
        if {[get_property $path slack] >= $::env(LHE_ECO_EVENT_FLOOR)} {
            break
        }
        set endpoint [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name [get_property $pin instance]]
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {![string match hold* $name] || ![regexp {^BUFx[34]_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
                continue
            }
            replace_cell $name BUFx2_ASAP7_75t_$flavor
            if {[get_property $endpoint slack_min] < 20} {
                replace_cell $name $master
                continue
            }
            lappend resized_cells [list $name $master "setup of the released event input [get_full_name $endpoint]"]
            dict set fresh $name 1
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            if {[get_property $endpoint slack_max] >= $::env(LHE_ECO_EVENT_FLOOR)} {
                break
            }
        }
        puts [format "eco: released event input %s now %.2f ps setup, %.2f ps hold" [get_full_name $endpoint] \
            [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
    }
}
set handle [open $out/eco_resized.txt w]
foreach entry $resized_cells {
    puts $handle [join $entry "\t"]
}
close $handle
puts "eco: [llength $resized_cells] released hold buffers downsized on event inputs"
note_new_cells
detailed_placement
set changed 0
set reroute [dict create]
dict for {name state} [snapshot] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] 1
        }
    }
}
puts "eco: routed repair changed $changed new cells"
route_nets $reroute 2

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A written netlist cannot hold a cell and a net of one name.
foreach name [dict keys $fresh] {
    if {[$block findInst $name] ne "NULL" && [$block findNet $name] ne "NULL"} {
        error "eco: the cell and the net $name share a name"
    }
}
set handle [open $out/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle

set fillers {}
foreach flavor {R L SL} {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement -prefix ${prefix}FILLER_ $fillers
global_connect
check_placement
write_db $out/5_route.odb
write_def $out/5_route.def
