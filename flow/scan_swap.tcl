# SCAN FLOP SWAP
# Every plain rising-edge flop takes the scan flop of its drive and flavor. The TAP, whose flops reset
# asynchronously or run on tck, and the first stage of each synchronizer stay out of the chains. So do the
# top's wake flops, which sit alone in the south strip: a chain would have to cross the die into the strip
# and out again, and that hop's setup check at the scan input failed by 277 ps in the functional mode.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en net not found"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
        continue
    }
    set name [$inst getName]
    if {[string match *u_tap* $name] || [string match *sync_meta* $name]
            || [string match {cmd_wake*} $name] || [string match {cpl_wake*} $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    if {$status ne "NONE"} {
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept out of the chains"
