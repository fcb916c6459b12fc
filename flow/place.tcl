# PLACEMENT STAGE
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl
read_db $out/2_floorplan.odb
set ::LHE_MODE func
read_sdc constraints/$level.sdc
source flow/wires.tcl
source flow/dont_use.tcl

# GLOBAL PLACEMENT
if {[file exists flow/$level/placement.tcl]} {
    source flow/$level/placement.tcl
}
# Placement is timing-driven and routability-driven from the start, since the bank row and the table blocks
# leave narrow channels.
global_placement -timing_driven -routability_driven -density $::env(LHE_DENSITY) -random_seed 1

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# Every port gets a buffer of its own, so that the port's load and slew do not depend on the logic behind it.
buffer_ports -inputs -outputs
# Test mode and scan enable are constant in the functional mode, and so are the partitions' chain outputs at
# the top; repair would leave their nets unbuffered, so their case analysis is lifted here, since at the top
# they cross the whole die.
set held [concat [get_ports {test_mode scan_en}] [get_pins -quiet u_part*/scan_out*]]
unset_case_analysis $held
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
write_db $out/3_place.odb
write_def $out/3_place.def
