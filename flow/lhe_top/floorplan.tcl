# OUTLINE
# The die is 4:1. Its width is four partitions, three 10 um channels and two 3 um edges; its height is a
# partition, the 15 um strip under the partitions, the 94 um spine and the two edges.
set site asap7sc7p5t
set edge 3.0
set channel 10.0
set strip 15.0
set spine 94.0

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lhe_partition"} {
        dict set partitions [string map {\\ ""} [$inst getName]] $inst
    }
}
if {[dict size $partitions] != 4} {
    error "expected four lhe_partition instances, found [dict size $partitions]"
}
set part_master [[dict get $partitions u_part0] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set die_width [expr {4 * $part_width + 3 * $channel + 2 * $edge}]
set die_height [expr {$part_height + $strip + $spine + 2 * $edge}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "top outline: $die_width x $die_height um"
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
# The core snaps to the site grid, so the channels take what is left of its width.
set channel [expr {($core_width - 4 * $part_width) / 3.0}]

# PARTITIONS
# In a row along the south edge, partition p over link p's event pins, all unturned so that their pins and
# their supply straps line up with the top's grid.
set part_y [expr {$core_bottom + $strip}]
for {set part 0} {$part < 4} {incr part} {
    set inst [dict get $partitions u_part$part]
    set x [expr {$core_left + $part * ($part_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0
    $inst setPlacementStatus FIRM
}

# EXPORT BUFFERS
# At the centre of the spine, facing each other across the packer, pins towards it.
set buffer_width 33.25
set buffer_height 84.0
set buffer_gap 40.0
set buffer_y [expr {$part_y + $part_height + ($spine - $buffer_height) / 2.0}]
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        dict set buffers [string map {\\ ""} [$inst getName]] $inst
    }
}
set centre [expr {$die_width / 2.0}]
set slot 0
foreach name [lsort -dictionary [dict keys $buffers]] {
    set inst [dict get $buffers $name]
    if {$slot == 0} {
        place_macro -macro_name [$inst getName] -orientation MY \
            -location [list [expr {$centre - $buffer_gap / 2.0 - $buffer_width}] $buffer_y]
    } else {
        place_macro -macro_name [$inst getName] -orientation R0 \
            -location [list [expr {$centre + $buffer_gap / 2.0}] $buffer_y]
    }
    $inst setPlacementStatus FIRM
    incr slot
}

# CHANNELS UNDER THE BUFFERS
# No logic between a buffer and the partitions: the gap carries the sweep buses to the packer, and cells
# packed there left it short of tracks at both of its ends. The blockage is soft, since the rows there keep
# their taps.
set block [ord::get_db_block]
set channel_bottom [ord::microns_to_dbu [expr {$part_y + $part_height}]]
foreach inst [dict values $buffers] {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] $channel_bottom [$box xMax] [$box yMin]]
    $blockage setSoft
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.5 -halo_width_y 1.08

# PINS
# Link N's event pins sit on the south edge straight under the partition's own event pins, so that each
# stream crosses the strip in one column. Export at the centre of the north edge, AXI4-Lite west of it,
# TAP and test controls east of it, and each partition's scan ports above that partition.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}
set block [ord::get_db_block]
for {set part 0} {$part < 4} {incr part} {
    set inst [dict get $partitions u_part$part]
    lassign [$inst getLocation] origin_x origin_y
    foreach stream {cmd cpl} {
        foreach pin [concat ev_${stream}_valid ev_${stream}_ready [bus_bits ev_${stream}_data 192]] {
            set part_pin [[$inst getMaster] findMTerm $pin]
            set box [[lindex [[lindex [$part_pin getMPins] 0] getGeometry] 0] getBox]
            set x [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
            set top_pin [string map [list ev_ ev${part}_] $pin]
            place_pin -pin_name $top_pin -layer M5 -location [list $x 0] -force_to_die_boundary
        }
    }
    set left [expr {$core_left + $part * ($part_width + $channel) + 10.0}]
    if {$part >= 2} {
        set left [expr {$left + $part_width - 50.0}]
    }
    set scan_pins {}
    for {set bit [expr {12 * $part}]} {$bit < 12 * ($part + 1)} {incr bit} {
        lappend scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set_io_pin_constraint -region top:$left-[expr {$left + 30.0}] -pin_names $scan_pins
}
set export_pins [concat exp_tvalid exp_tready exp_tlast [bus_bits exp_tdata 256]]
set_io_pin_constraint -region top:[expr {$centre - 90.0}]-[expr {$centre + 90.0}] -pin_names [concat $export_pins core_clk]
set axil_pins {}
foreach port [get_ports axil_*] {
    lappend axil_pins [get_name $port]
}
set_io_pin_constraint -region top:[expr {$centre - 200.0}]-[expr {$centre - 95.0}] -pin_names $axil_pins
set_io_pin_constraint -region top:[expr {$centre + 95.0}]-[expr {$centre + 180.0}] \
    -pin_names [concat tck tms tdi tdo trst_n test_mode scan_en rst_core_n rst_axil_n \
        [lrange [bus_bits scan_in 52] 48 51] [lrange [bus_bits scan_out 52] 48 51]]
place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 2
