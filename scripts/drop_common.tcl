# SHEET AND VIA RESISTANCE
# The platform gives each layer's resistance a micron of minimum-width wire and each via's a cut. A layer or
# via without a figure (M8, M9, V9) takes that of the nearest one below it, as the sign-off command does.
proc set_grid_resistance {platform} {
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set per_micron {}
    set handle [open $platform/setRC.tcl]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
            dict set per_micron $layer [expr {$value * 1000.0}]
        }
    }
    close $handle
    set last_metal ""
    set last_via 0.0
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {[$layer getType] eq "ROUTING"} {
            if {[dict exists $per_micron $name]} {
                set ohms [expr {[dict get $per_micron $name] * [$layer getWidth] / double($dbu)}]
            } else {
                set ohms $last_metal
            }
            $layer setResistance $ohms
            set last_metal $ohms
        } elseif {[$layer getType] eq "CUT" && [regexp {^V\d$} $name]} {
            set ohms [expr {[dict exists $per_micron $name] ? [dict get $per_micron $name] : $last_via}]
            $layer setResistance $ohms
            set last_via $ohms
        }
    }
}

# LIMITS
proc limit_value {path section key} {
    set value ""
    set current ""
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        regexp {^\s*\[([^\]]+)\]} $line -> current
        if {$current eq $section} {
            regexp "^\\s*$key\\s*=\\s*(\[-\\d.\]+)" $line -> value
        }
    }
    close $handle
    if {$value eq ""} {
        error "$path: no $key under $section"
    }
    return $value
}

# Watts of every macro cell under power.macro_mw.
proc macro_power {path} {
    set extra {}
    set section ""
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
            continue
        }
        if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([-\d.]+)} $line -> cell milliwatts]} {
            dict set extra $cell [expr {$milliwatts * 1e-3}]
        }
    }
    close $handle
    return $extra
}

# POWER LISTS
# A list holds a line an instance: name, cell, then its power in watts, the total last.
proc read_power {path} {
    set listed {}
    set handle [open $path]
    gets $handle header
    if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
        error "$path: unexpected header '$header'"
    }
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line "\t"]
        set watts [lindex $fields end]
        if {[llength $fields] < 3 || ![string is double -strict $watts]} {
            error "$path line $number unparsed: $line"
        }
        dict set listed [string map {\\ ""} [lindex $fields 0]] [list [lindex $fields 1] $watts]
    }
    close $handle
    if {[dict size $listed] == 0} {
        error "$path: no instance"
    }
    return $listed
}

# Under "add" a macro carries its listed power and power.macro_mw, as the sign-off command counts it. Under
# "replace" it carries power.macro_mw alone, the allowance of the specification's peak.
proc instance_watts {listed master extra mode is_macro} {
    if {[dict exists $extra $master]} {
        switch $mode {
            add { return [expr {$listed + [dict get $extra $master]}] }
            replace { return [dict get $extra $master] }
        }
        error "macro power mode '$mode', expected add or replace"
    }
    if {$is_macro && $mode eq "replace"} {
        error "macro cell $master has no power.macro_mw"
    }
    return $listed
}

# A power list must name exactly the instances of its layout, each with the layout's cell.
proc check_coverage {path listed placed} {
    set missing 0
    set foreign 0
    set changed 0
    set example ""
    dict for {name master} $placed {
        if {![dict exists $listed $name]} {
            incr missing
            if {$example eq ""} { set example "$name has no power" }
        } elseif {[lindex [dict get $listed $name] 0] ne $master} {
            incr changed
            if {$example eq ""} { set example "$name is $master, listed as [lindex [dict get $listed $name] 0]" }
        }
    }
    dict for {name entry} $listed {
        if {![dict exists $placed $name]} {
            incr foreign
            if {$example eq ""} { set example "$name is not in the layout" }
        }
    }
    if {$missing + $foreign + $changed > 0} {
        error "$path does not match the layout: $missing instances unlisted, $foreign listed but not placed,\
            $changed with another cell ($example)"
    }
}

# WORST NODES
# Worst drop of a voltage file, over all nodes and over the nodes of instances that match a pattern.
proc worst_drop {path net supply_volts {pattern *}} {
    set worst 0.0
    set worst_at ""
    set match_worst 0.0
    set match_at ""
    set handle [open $path]
    gets $handle header
    while {[gets $handle line] >= 0} {
        lassign [split $line ","] instance terminal layer x y volts
        set drop [expr {$net eq "VSS" ? $volts : $supply_volts - $volts}]
        if {$drop > $worst || $worst_at eq ""} {
            set worst $drop
            set worst_at "$instance ($x, $y)"
        }
        if {[string match $pattern $instance] && ($drop > $match_worst || $match_at eq "")} {
            set match_worst $drop
            set match_at "$instance ($x, $y)"
        }
    }
    close $handle
    if {$worst_at eq ""} {
        error "$net: no node in $path"
    }
    return [list $worst $worst_at $match_worst $match_at]
}
