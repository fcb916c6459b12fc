# FLOORPLAN STAGE
set level $::env(LHE_LEVEL)
set out $::env(LHE_OUT)
set_thread_count $::env(LHE_THREADS)
source flow/platform.tcl

read_verilog $::env(LHE_NETLIST)
link_design $level
source flow/wires.tcl

source flow/$level/floorplan.tcl
source flow/$level/pdn.tcl
source flow/scan_swap.tcl

# The constraints are read after the flop swap, which replaces the instances they name.
set ::LHE_MODE func
read_sdc constraints/$level.sdc

report_design_area
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
