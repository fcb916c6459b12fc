# FIXED PLACES
# Each partition's root clock gate and its enable flop sit in the spine right above the partition's clock
# pin, so that the gated clock leaves the gate straight into the partition and the enable has one short wire.
# The wake flops sit in the south strip under their event valid pins, so that the 285 ps input budget only
# has to reach the strip. Everything else is placed freely.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]

# Puts the instance whose name (without escapes) is exactly name on the site and even row nearest x, y.
proc fix_cell {name x y} {
    global block core site_width row_height
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            set column [expr {($x - [$core xMin]) / $site_width}]
            set row [expr {(($y - [$core yMin]) / $row_height) & ~1}]
            $inst setLocation [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $row * $row_height}]
            $inst setOrient R0
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no instance named $name"
}

set above_gap [ord::microns_to_dbu 2.0]
set strip_height [ord::microns_to_dbu 4.0]
set flop_offset [ord::microns_to_dbu 3.0]
for {set part 0} {$part < 4} {incr part} {
    set partition [$block findInst u_part$part]
    set clock_x [[[$partition findITerm core_clk] getBBox] xMin]
    set above [expr {[[$partition getBBox] yMax] + $above_gap}]
    fix_cell "u_clock.g_part\[$part\].u_root_gate.u_icg" $clock_x $above
    fix_cell "u_clock.g_part\[$part\].gate_open" [expr {$clock_x + $flop_offset}] $above
    fix_cell "u_clock.g_part\[$part\].force_open" [expr {$clock_x + 2 * $flop_offset}] $above
    foreach stream {cmd cpl} {
        set pin [lindex [[$block findBTerm ev${part}_${stream}_valid] getBPins] 0]
        set pin_x [[lindex [$pin getBoxes] 0] xMin]
        fix_cell "${stream}_wake\[$part\]" $pin_x [expr {[$core yMin] + $strip_height}]
    }
}
