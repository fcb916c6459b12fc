# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the strip and the spine. M7 straps cross the whole die and land on the
# partitions' M6 straps, a pair every 2.7 um at the layer's largest width, since a bank's 11 mW leaves its
# partition through the few crossings over it. M8 and M9 form the bump mesh: VDD and VSS straps evenly
# spaced, a pair every 6.25 um, at the layers' largest width of 2 um, so that a bump of the 50 um
# checkerboard lands on a strap of its net in every eighth pair. The partitions' current (1.05 W of the
# top's 1.08 W) passes through this mesh, and with M7 pairs every 5.4 um and M8 and M9 pairs every 12.5 um it
# dropped 5.5% on VDD and 7.0% on VSS with that current spread over the partitions' pins.
# M7 OFFSET
# A V6 via onto a channel's M6 strap right beside a partition's edge breaks the M6 spacing to the partition's
# own shapes, so the M7 pairs (VSS first, centred at the offset) are shifted until every partition edge lies
# in a gap between pairs, as far from both pairs as the edges allow.
set m7_pitch 2.7
set m7_width 0.544
set m7_spacing 0.224
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lhe_partition"} {
        lappend edges [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
    }
}
set pair_low [expr {-$m7_width / 2}]
set pair_high [expr {$m7_width * 1.5 + $m7_spacing}]
set m7_offset 0.0
set best_room -1.0
for {set step 0} {$step < 270} {incr step} {
    set offset [expr {$step * 0.01}]
    set room $m7_pitch
    foreach edge $edges {
        set phase [expr {fmod($edge - $core_left - $offset + 1000 * $m7_pitch, $m7_pitch)}]
        set room [expr {min($room, $m7_pitch + $pair_low - $phase, $phase - $pair_high)}]
    }
    if {$room > $best_room} {
        set best_room $room
        set m7_offset $offset
    }
}
puts [format "M7 offset %.2f um, %.3f um from every partition edge to the nearest pair" $m7_offset $best_room]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are M6 straps; the top's M7 straps drop vias onto them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lhe_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# EXPORT BUFFERS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
