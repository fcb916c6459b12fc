# ROUTED REPAIR
# Setup and hold are repaired once more on the routed database, on extracted parasitics, and only the nets
# whose cells changed or moved are routed again. The stage replaces the routed database and keeps the one
# before the repair beside it.
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
file copy -force $out/5_route.odb $out/5_route_unrepaired.odb
read_db $out/5_route.odb
set ::LHE_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/wires.tcl
source flow/dont_use.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CELLS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# PORT BUFFERS
# The partitions' chain outputs are constant outside shift, and setup repair took out the port buffers on
# their nets, so that 24 scan outputs met a partition pin directly. Each output port without a buffer gets one
# at the port, which repair must leave in place.
set port_buffer_cell BUFx4_ASAP7_75t_R
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_buffer_$name -net_name port_net_$name]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    puts "routed repair: port buffer for [$bterm getName]"
}

# REPAIR
# Only the paths that still miss are mended, so that few nets lose their wires. The sign-off extraction
# reads the spine's long wires slower than this one (partition 3's sweep data into its link register: +4.2 ps
# here, -4.5 ps at sign-off), so setup is mended to a margin of 12 ps.
set setup_margin 12
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
repair_timing -hold -hold_margin 0

# HOLD ON CHOSEN NETS
# Repairs hold on the given nets alone: every other net and every cell that drives none of them is held, since
# hold repair also downsizes cells, and downsizing on the event paths took 12 ps of setup from them at SS.
proc repair_hold_on_nets {nets margin} {
    set block [ord::get_db_block]
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $nets [$net getName]]} {
            lappend held_nets [get_nets [$net getName]]
        }
    }
    set held_cells {}
    foreach inst [$block getInsts] {
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $nets [[$iterm getNet] getName]]} {
                set drives 1
            }
        }
        if {!$drives} {
            lappend held_cells [get_cells [$inst getName]]
        }
    }
    set_dont_touch $held_nets
    set_dont_touch $held_cells
    repair_timing -hold -hold_margin $margin
    unset_dont_touch $held_cells
    unset_dont_touch $held_nets
}

# EVENT INPUT HOLD
# Routing's hold repair works on estimated wires and leaves more hold buffers at the partitions' event pins
# than the extracted layout needs at FF (ev3_cpl_data[117]: four, 130 ps at SS, with 26 ps of hold to spare
# at FF alone). Where a pin misses the setup margin, the hold buffer next to it is taken out while its hold
# slack stays above one buffer's delay at FF (16 ps at most) and 12 ps. The pins' paths are then mended to a
# 10 ps hold margin: both corners loaded put the mean-arrival reference 5 ps later at FF than FF alone does,
# and the valid pins met hold at FF alone by -3 ps.
set trimmed_nets {}
if {$level eq "lhe_top"} {
    set trim_floor 28
    set removed 0
    foreach pin [get_pins {u_part*/ev_*}] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        while {[get_property $pin slack_max] < $setup_margin && [get_property $pin slack_min] > $trim_floor} {
            set driver "NULL"
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL" || ![string match hold* [$driver getName]]} {
                break
            }
            lappend trimmed_nets [[[$driver findITerm A] getNet] getName] [[$iterm getNet] getName]
            remove_buffers [$driver getName]
            incr removed
        }
    }
    puts "routed repair: $removed hold buffers taken out at the partitions' event pins"

    set event_nets [dict create]
    foreach pin [get_pins {u_part*/ev_*}] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set net [[$block findITerm [get_full_name $pin]] getNet]
        while {$net ne "NULL" && ![dict exists $event_nets [$net getName]]} {
            dict set event_nets [$net getName] $net
            set driver "NULL"
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    repair_hold_on_nets $event_nets 10
}

# SHIFT HOLD AT THE PARTITIONS' CHAIN INPUTS
# Flat timing reads hold into a partition's chain input about 9 ps worse than the top reads it against the
# partition's view (scan_in[35] into partition 2: 8.8 ps against the view, -0.2 ps flat). The nets from the
# scan input ports to those pins carry shift data only, so in the shift mode they alone get hold buffers, up
# to a 10 ps margin. A margin at every partition pin would cost the event inputs their setup.
# The partition has no partition pins, so the step is the top's alone.
if {$level eq "lhe_top"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    set chain_nets [dict create]
    foreach iterm [$block getITerms] {
        if {![string match lhe_partition [[[$iterm getInst] getMaster] getName]] ||
            ![string match scan_in* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $chain_nets [$net getName]]} {
            dict set chain_nets [$net getName] $net
            set driver "NULL"
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    repair_hold_on_nets $chain_nets 10
    puts "routed repair: [dict size $chain_nets] chain input nets open to shift hold repair"
}

# The hold passes can take back some setup at the event inputs, so setup is mended once more in the
# functional mode.
unset_case_analysis [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
detailed_placement

# NETS TO ROUTE AGAIN
# New, resized and moved cells; their nets lose their wires, and the router connects them afresh.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "routed repair: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/5_congestion_eco.rpt

# DETAILED ROUTE AND FILL
detailed_route -output_drc $out/5_route_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(LHE_TOP_LAYER)
set fillers {}
foreach flavor {R L SL} {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement
write_db $out/5_route.odb
write_def $out/5_route.def

