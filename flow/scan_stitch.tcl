# SCAN STITCH
# Chains are cut from one serpentine walk over the placed scan flops: columns of 20 um, alternately upward and
# downward, so that neighbours in a chain are neighbours on the die. Each chain starts behind an AND of
# scan_in and scan_en and ends in a lockup latch and an AND of scan_en, so that outside shift the scan ports
# are constant and a chain that crosses into another level is held for half a cycle.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(LHE_SCAN_CHAINS)
# The top's own chains take the scan ports above the partitions' (bits 48 to 51).
set first_port $::env(LHE_SCAN_FIRST)
set column_width [ord::microns_to_dbu 20.0]
set scan_enable [$block findNet scan_en]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# Flops are walked one clock net after the other (core_clk and, at the top, the divided axil_clk), so that a
# chain changes clock at most where one domain's walk ends; a lockup latch sits at each such change.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set rank [expr {$column % 2 == 0 ? $y : -$y}]
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $column $rank $x $inst $clock]
    }
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lsort -index 4 $flops]
set lockups 0
set total [llength $flops]
if {$total < $chains} {
    error "scan stitch: $total scan flops for $chains chains"
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc new_net {block name} {
    return [odb::dbNet_create $block $name]
}

proc place_beside {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc place_at_port {inst block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($total - $start) / ($chains - $chain)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set first [lindex $members 0 3]
    set last [lindex $members end 3]

    # Chain input gated by scan_en
    set port [expr {$first_port + $chain}]
    set in_net [port_net $block "scan_in\[$port\]"]
    foreach iterm [$in_net getITerms] {
        $iterm disconnect
    }
    set gate_in [odb::dbInst_create $block $and_master "scan_in_gate_$chain"]
    [$gate_in findITerm A] connect $in_net
    [$gate_in findITerm B] connect $scan_enable
    set link [new_net $block "scan_chain_${chain}_head"]
    [$gate_in findITerm Y] connect $link
    place_beside $gate_in $first

    # Flops in walk order
    set previous ""
    foreach member $members {
        set flop [lindex $member 3]
        if {$previous ne "" && [lindex $member 4] ne [lindex $previous 4]} {
            set change [odb::dbInst_create $block $latch_master "scan_domain_lockup_$lockups"]
            [$change findITerm D] connect $link
            [$change findITerm CLK] connect [[[lindex $previous 3] findITerm CLK] getNet]
            set link [new_net $block "scan_domain_held_$lockups"]
            [$change findITerm Q] connect $link
            place_beside $change [lindex $previous 3]
            incr lockups
        }
        set previous $member
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $link
        set link [[$flop findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [new_net $block "scan_chain_${chain}_q_[$flop getName]"]
            [$flop findITerm QN] connect $link
        }
    }

    # Lockup latch and output gate
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $link
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set held [new_net $block "scan_chain_${chain}_held"]
    [$latch findITerm Q] connect $held
    place_beside $latch $last

    set out_net [port_net $block "scan_out\[$port\]"]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set still_used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set still_used 1
            }
        }
        if {[string match TIE* [[$driver getMaster] getName]] && !$still_used} {
            odb::dbInst_destroy $driver
        }
    }
    set gate_out [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate_out findITerm A] connect $held
    [$gate_out findITerm B] connect $scan_enable
    set gated [new_net $block "scan_chain_${chain}_gated"]
    [$gate_out findITerm Y] connect $gated
    place_beside $gate_out $last

    # The port keeps a buffer of its own at the pin, which repair must not take out: the gate's output is
    # constant outside shift, so repair would otherwise treat the buffer as removable. Beside the chain's last
    # flop instead, it left a wire of up to 250 um inside the pin, whose slew the level above could not mend.
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $gated
    [$port_buffer findITerm Y] connect $out_net
    place_at_port $port_buffer $block "scan_out\[$port\]"
    $port_buffer setDoNotTouch 1
    puts "scan chain $chain on scan port $port: $length flops"
}
puts "scan stitch: $lockups lockup latches at clock changes inside chains"
