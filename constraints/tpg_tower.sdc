# Tower partition constraints

# Pick the mode
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Core clock
if {$mode eq "shift"} {
    create_clock -name clk_core -period 40.0 [get_ports clk_core]
} else {
    create_clock -name clk_core -period 8.316 [get_ports clk_core]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Clock-tree slew. Sign-off holds register clock pins to 0.15 ns at the typical
# corner, and the slow corner's edges are about 1.6 times as slow, so every
# clock pin is held to 0.25 ns at the slow corner. That stays within the
# libraries' fourth slew point (0.33 ns), below which their tables are dense.
set_max_transition -clock_path 0.25 [all_clocks]

# Scan controls per mode. The layout flow runs in the mode "flow", which leaves
# them free, so that repair sees the shift paths along with the functional ones.
if {$mode eq "func"} {
    # Functional mode: clock gates and resets work as designed
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: every scan flop captures its functional input
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: clock gates held open and resets under pin control
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode: every scan flop takes its chain input
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
if {![info exists DRIVER_CELL]} {
    set DRIVER_CELL sg13g2_buf_4
}
set_driving_cell -lib_cell $DRIVER_CELL -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Samples from the top's west pins
set samples [get_ports {smp_code[*] smp_capid[*]}]
set_input_delay {*}$core -max 3.8 $samples
set_input_delay {*}$core -min 0.0 $samples

# Frame control from the top
set frame [get_ports {frame_start frame_sample frame_bank}]
set_input_delay {*}$core -max 1.5 $frame
set_input_delay {*}$core -min 0.1 $frame

# Configuration requests and answers
set requests [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max 2.5 $requests
set_input_delay {*}$core -min 0.1 $requests
set answers [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set_output_delay {*}$core -max 2.5 $answers
set_output_delay {*}$core -min 0.0 $answers

# Fit results to the top
set results [get_ports {fit_valid fit_amp[*] fit_time[*]}]
set_output_delay {*}$core -max 1.5 $results
set_output_delay {*}$core -min 0.0 $results

# Reset from the top's synchronizer
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.1 [get_ports rst_n]

# Scan. The scan flops' shift input keeps its setup arc under case analysis, so
# the chains are timed in the functional mode too, against a loose budget.
if {$mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 4.0
}
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
    set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]
}
