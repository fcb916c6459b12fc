# SYNTHESIS
# gatesyn script. Inputs come from the environment that tools/tools.mk sets.
set platform $::env(PLATFORM_DIR)
set top $::env(LHE_TOP)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)

# LIBRARIES
# RVT comes first, so flops and clock buffers default to it; the macros' views come last.
foreach flavor {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] {
            read_liberty $file
        }
    }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(LHE_BLOCK_LIB)] && $::env(LHE_BLOCK_LIB) ne ""} {
    read_liberty $::env(LHE_BLOCK_LIB)
}
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
source flow/dont_use.tcl

# REGISTERS
# Registers keep their RTL names and are neither merged nor dropped when constant, so that the netlist can be
# compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set handle [open $::env(LHE_FILELIST)]
set files [split [string trim [read $handle]] "\n"]
close $handle
if {[info exists ::env(LHE_BLACKBOX)] && $::env(LHE_BLACKBOX) ne ""} {
    read_rtl -top $top -blackbox $::env(LHE_BLACKBOX) {*}$files
} else {
    read_rtl -top $top {*}$files
}
set ::LHE_MODE func
read_sdc -read_dir /opt/signoff $::env(LHE_SDC)

synthesize -stages $out/synth_stages
report_results
report_checks -path_delay max -group_path_count 5 -format end
stat
write_netlist $out/1_synth.v
