# Units are ps and fF, as in the kit's Liberty. The mode comes from the sign-off run or the flow.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::LHE_MODE]} {
    set mode $::LHE_MODE
}
set period 714
set divider_edges {1 2 5}
if {$mode eq "shift"} {
    set period 10000
    set divider_edges {1 2 3}
}

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
# The divider's clock gate passes every other edge, and every edge in shift.
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges $divider_edges \
    [get_pins u_clock.u_div_gate.u_icg/GCLK]
# The AXI4-Lite master runs on the forwarded clock, so the interface is timed against it at the pin.
create_generated_clock -name axil_clk_out -source [get_pins u_clock.u_div_gate.u_icg/GCLK] -divide_by 1 \
    [get_ports axil_clk_out]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Each partition gates its chain outputs with scan_en, which its timing view cannot express: its scan arcs hold
# only under scan_en. The outputs are therefore held low wherever scan_en is, as the scan flush checks.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_pins u_part*/scan_out*]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% either way.
set sram_cells [get_lib_cells {*/fakeram*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input"]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
    axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
    axil_rresp[*] axil_rvalid axil_rst_n_out}]
set tap_inputs [get_ports {tms tdi trst_n}]
set reset_inputs [get_ports {rst_core_n rst_axil_n}]
set core_inputs [get_ports {ev*_valid ev*_data[*] exp_tready test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {ev*_ready exp_tvalid exp_tdata[*] exp_tlast scan_out[*]}]

# The TAP runs on tck in every mode, with its 16 ns budget. trst_n clears the TAP asynchronously; its release
# is timed against tck like the other TAP inputs.
set tap_clock [at_mean_arrival tck]
set_input_delay {*}$tap_clock -max 16000 $tap_inputs
set_input_delay {*}$tap_clock -min 0 $tap_inputs
set_output_delay {*}$tap_clock -max 16000 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]

if {$mode eq "shift"} {
    # Shift gives every other port the scan budget of 4 ns.
    foreach {clock inputs outputs} [list $outside $core_inputs $core_outputs \
            {-clock axil_clk_out} $axil_inputs $axil_outputs] {
        set_input_delay {*}$clock -max 4000 $inputs
        set_input_delay {*}$clock -min 0 $inputs
        set_output_delay {*}$clock -max 4000 $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
} else {
    set event_inputs [get_ports {ev*_valid ev*_data[*]}]
    set_input_delay {*}$outside -max 285 $event_inputs
    set_input_delay {*}$outside -min 0 $event_inputs
    set_output_delay {*}$outside -max 285 [get_ports {ev*_ready}]
    set_output_delay {*}$outside -min 0 [get_ports {ev*_ready}]

    set_input_delay {*}$outside -max 390 [get_ports exp_tready]
    set_input_delay {*}$outside -min 0 [get_ports exp_tready]
    set_output_delay {*}$outside -max 390 [get_ports {exp_tvalid exp_tdata[*] exp_tlast}]
    set_output_delay {*}$outside -min 0 [get_ports {exp_tvalid exp_tdata[*] exp_tlast}]

    set_input_delay -clock axil_clk_out -max 714 $axil_inputs
    set_input_delay -clock axil_clk_out -min 0 $axil_inputs
    set_output_delay -clock axil_clk_out -max 714 $axil_outputs
    set_output_delay -clock axil_clk_out -min 0 $axil_outputs

    set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
    set_input_delay {*}$outside -max 4000 $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
    set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}

# CROSSINGS
set_max_delay 714 -ignore_clock_latency -from $reset_inputs -to [get_pins {u_reset.u_core_sync.sync_meta*/D u_reset.u_axil_sync.sync_meta*/D}] \
    -comment "The board's resets are asynchronous and enter two-flop synchronizers; the bound keeps the wire short."
set_false_path -hold -from $reset_inputs \
    -comment "Hold is meaningless into a synchronizer's first stage."
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_pins u_tap.u_request_sync.sync_meta*/D] \
    -comment "Requests from the TAP reach core_clk through two-flop synchronizers; one core period bounds the wire."
set_false_path -hold -from [get_clocks tck] -to [get_pins u_tap.u_request_sync.sync_meta*/D] \
    -comment "Hold is meaningless into a synchronizer's first stage."
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_tap.u_status_sync.sync_meta*/D] \
    -comment "MBIST status reaches tck through two-flop synchronizers and is read only after done has settled."
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_tap.u_status_sync.sync_meta*/D] \
    -comment "Hold is meaningless into a synchronizer's first stage."

# AXI4-LITE TO CORE
set_multicycle_path 2 -setup -end -from [get_cells u_axil.cmd_*] -to [get_clocks core_clk] \
    -comment "The command registers change on axil_clk and the core side loads them only on edges that axil_clk shares, which an assertion in lhe_axil holds; so the path has two core periods."
set_multicycle_path 1 -hold -end -from [get_cells u_axil.cmd_*] -to [get_clocks core_clk] \
    -comment "Hold stays on the launching edge."
set_multicycle_path 2 -setup -start -from [get_cells u_axil.rsp_*] -to [get_clocks axil_clk] \
    -comment "The response registers change only on core edges that axil_clk shares, which an assertion holds, so the path to axil_clk has two core periods."
set_multicycle_path 1 -hold -start -from [get_cells u_axil.rsp_*] -to [get_clocks axil_clk] \
    -comment "Hold stays on the launching edge."

# TAP REQUEST TOGGLES
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_tap.*toggle*/RESETN] \
    -comment "The core reset clears the TAP's request toggles asynchronously to tck, so that a TAP reset is never taken for a request; one core period bounds the wire to their clear pins."
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_tap.*toggle*/RESETN] \
    -comment "Removal is meaningless on a clear that is asynchronous to tck."
