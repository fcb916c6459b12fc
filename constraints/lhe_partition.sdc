# Units are ps and fF, as in the kit's Liberty. The mode comes from the sign-off run or the flow.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::LHE_MODE]} {
    set mode $::LHE_MODE
}
set period 714
if {$mode eq "shift"} {
    set period 10000
}

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODES
# Test mode and scan enable are static in each mode, so each mode times only its own paths.
switch $mode {
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    default {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% either way.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set data_inputs [lsearch -all -inline -not [get_ports -filter "direction == input"] [get_ports core_clk]]
if {![info exists ::LHE_NO_DRIVER]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input"]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

if {$mode eq "shift"} {
    # Shift gives every port the scan budget of 4 ns.
    set_input_delay {*}$outside -max 4000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Events: the top's 285 ps plus its port buffer and the strip wire, about 50 ps.
    set event_inputs [get_ports {ev_cmd_valid ev_cmd_data[*] ev_cpl_valid ev_cpl_data[*]}]
    set event_outputs [get_ports {ev_cmd_ready ev_cpl_ready}]
    set_input_delay {*}$outside -max 335 $event_inputs
    set_input_delay {*}$outside -min 0 $event_inputs
    # The valid inputs reach the skid buffers' load enables, whose paths take nearly the whole budget at SS,
    # and the accept registers, 60 ps from the pin at FF. At FF the top clocks the partitions' registers
    # about 40 ps later against its own than at SS, so the top had to delay each valid input by 32 ps at FF,
    # which took 70 ps of the 76 ps that the long paths leave it at SS. Padding the short paths in here
    # instead leaves the long paths as they are.
    set_input_delay {*}$outside -min -30 [get_ports {ev_cmd_valid ev_cpl_valid}]
    set_output_delay {*}$outside -max 335 $event_outputs
    set_output_delay {*}$outside -min 0 $event_outputs

    # Registered on both sides: each level has 45% of the period, 71 ps are left for skew between levels.
    set boundary_inputs [get_ports {rst_n swp_valid swp_group[*] swp_word[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] bist_active bist_valid bist_write bist_addr[*] bist_invert bist_checker pwr_sleep}]
    set boundary_outputs [get_ports {swp_rvalid swp_rdata[*] cfg_ack cfg_err cfg_rdata[*] bist_fail[*] pwr_idle}]
    set_input_delay {*}$outside -max 393 $boundary_inputs
    set_input_delay {*}$outside -min 0 $boundary_inputs
    set_output_delay {*}$outside -max 393 $boundary_outputs
    set_output_delay {*}$outside -min 0 $boundary_outputs

    set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
    set_input_delay {*}$outside -max 4000 $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
    set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}
