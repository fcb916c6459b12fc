# OUTLINE
# The core comes from 63% utilization of cells and macros, 0.54 um of edge margin, rows of 0.27 um and sites
# of 0.054 um; the derivation is in the plan.
set site asap7sc7p5t
set core_width 256.176
set core_height 150.12
set margin 0.54
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Macro pins are all on the west edge, so a facing pair puts its left macro mirrored (MY) and its right macro
# unturned, both pin edges on one shared channel.

# HISTOGRAM BANKS
# One row of eight facing pairs along the north edge, bank 2k on the left of pair k and 2k+1 on its right.
set bank_width 8.36
set bank_height 33.60
set pair_pitch [expr {$core_width / 8.0}]
set pair_margin 0.5
set bank_y [expr {$core_top - $bank_height}]
foreach inst [macros_of fakeregfile_128x64] {
    if {![regexp {g_bank\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bank]} {
        error "bank macro without a bank index: [$inst getName]"
    }
    set pair [expr {$bank / 2}]
    set pair_left [expr {$core_left + $pair * $pair_pitch}]
    if {$bank % 2 == 0} {
        put_macro $inst [expr {$pair_left + $pair_margin}] $bank_y MY
    } else {
        put_macro $inst [expr {$pair_left + $pair_pitch - $pair_margin - $bank_width}] $bank_y R0
    }
}

# BANK PIN STRIPS
# The bank's M4 obstruction starts 0.1 um inside its pin edge and its supply stripes start at 0.048 um, so a
# via dropped from M5 into that strip lands within spacing of a stripe end. An M5 blockage over the strip
# makes every bank pin leave on M4 into the channel.
set pin_strip 0.1
foreach inst [macros_of fakeregfile_128x64] {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {[$inst getOrient] eq "MY"} {
        set left [expr {$right - $pin_strip}]
    } else {
        set right [expr {$left + $pin_strip}]
    }
    create_obstruction -layer M5 \
        -region [list $left [ord::dbu_to_microns [$box yMin]] $right [ord::dbu_to_microns [$box yMax]]]
}

# OUTSTANDING-COMMAND TABLE
# Two 2 x 2 blocks, the west one for the lanes in the lower half and the east one for the others. In a block
# each row is a facing pair; rows stack upwards from 10 um above the south edge. The rows are 0.48 um apart
# because a macro's lowest pin sits 0.048 um above its edge, inside the 0.072 um spacing that the M4
# obstruction of an abutting macro asks for.
set table_width 16.72
set table_height 42.00
set table_channel 10.5
set table_gap 0.48
set table_bottom [expr {$core_bottom + 10.0}]
set lanes [llength [lsort -unique [lmap inst [macros_of fakeram_256x64] {
    regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane
    set lane
}]]]
set west {}
set east {}
foreach inst [macros_of fakeram_256x64] {
    if {![regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane]} {
        error "table macro without a lane index: [$inst getName]"
    }
    if {$lane < $lanes / 2} {
        lappend west $inst
    } else {
        lappend east $inst
    }
}
set block_width [expr {2 * $table_width + $table_channel}]
foreach side {west east} block_left [list $core_left [expr {$core_right - $block_width}]] {
    set slot 0
    foreach inst [set $side] {
        set row [expr {$slot / 2}]
        set y [expr {$table_bottom + $row * ($table_height + $table_gap)}]
        if {$slot % 2 == 0} {
            put_macro $inst $block_left $y MY
        } else {
            put_macro $inst [expr {$block_left + $table_width + $table_channel}] $y R0
        }
        incr slot
    }
}

# FLOW TABLE
# South centre, pins facing west towards the front end's input registers.
set flow_width 33.25
foreach inst [macros_of fakeram7_64x256] {
    put_macro $inst [expr {($core_left + $core_right) / 2.0 - $flow_width / 2.0 + 12.0}] $table_bottom R0
}

# ROWS AND TAPS
# Rows stop 2.5 um short of each macro's sides and 1.08 um short of its ends, which leaves the 210 pins of a
# bank room to escape on M4 before they meet cell pins and rails.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.5 -halo_width_y 1.08

# PINS
# Events in bit order along the south edge, commands in the west half and completions in the east half,
# so each stream runs straight up from the top's event pins. Everything else leaves by the north edge.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}
set half [expr {$die_width / 2.0}]
set stream_pitch [expr {($half - 4.0) / 194.0}]
foreach stream {cmd cpl} start [list 2.0 [expr {$half + 2.0}]] {
    set slot 0
    foreach pin [concat ev_${stream}_valid ev_${stream}_ready [bus_bits ev_${stream}_data 192]] {
        place_pin -pin_name $pin -layer M5 -location [list [expr {$start + ($slot + 0.5) * $stream_pitch}] 0] \
            -force_to_die_boundary
        incr slot
    }
}
set north {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![string match ev_* $name]} {
        lappend north $name
    }
}
set_io_pin_constraint -region top:* -pin_names $north
place_pins -hor_layers M4 -ver_layers {M5 M3} -corner_avoidance 2
