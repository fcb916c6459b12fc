# KIT VIEWS
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(LHE_CORNER)] ? $::env(LHE_CORNER) : "SS"}]
set macro_names {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}

# Repair stages load the slow and the fast corner together, so that hold is mended where it is tightest.
set corners [list $corner]
if {[info exists ::env(LHE_CORNERS)]} {
    set corners $::env(LHE_CORNERS)
    define_corners {*}$corners
}
foreach lib_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
    foreach flavor {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${lib_corner}_nldm_2*.lib*] {
                read_liberty {*}$corner_option $file
            }
        }
    }
    # The macros have a typical view only, so every corner reads it.
    foreach macro $macro_names {
        read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
    }
    # Hardened partitions at the top, by the view of the corner
    if {[info exists ::env(LHE_BLOCK_LIB)]} {
        read_liberty {*}$corner_option [string map [list _SS.lib _$lib_corner.lib] $::env(LHE_BLOCK_LIB)]
    }
}
if {[info exists ::env(LHE_BLOCK_LEF)]} {
    read_lef $::env(LHE_BLOCK_LEF)
}
