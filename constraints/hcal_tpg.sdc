# Trigger primitive generator constraints

# Pick the mode
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Clocks. Core and readout come from one source and are timed together; their
# periods keep the 3:2 ratio exact, so the timer finds the common 24.948 ns frame.
if {$mode eq "shift"} {
    create_clock -name clk_core -period 40.0 [get_ports clk_core]
    create_clock -name clk_ro -period 40.0 [get_ports clk_ro]
    create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]
} else {
    create_clock -name clk_core -period 8.316 [get_ports clk_core]
    create_clock -name clk_ro -period 12.474 [get_ports clk_ro]
    create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_ro]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ro clk_ahb}]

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
set readout [at_mean_arrival clk_ro]
set bus [at_mean_arrival clk_ahb]

# Port budgets of the mode
if {$mode eq "shift"} {
    set budget [dict create samples 10.0 primitives 10.0 readout 10.0 configuration 10.0 raw 10.0 scan 10.0]
} else {
    set budget [dict create samples 3.3 primitives 3.75 readout 5.0 configuration 10.0 raw 5.6 scan 4.0]
}

# Front-end samples
set samples [get_ports {smp_code[*] smp_capid[*] smp_valid}]
set_input_delay {*}$core -max [dict get $budget samples] $samples
set_input_delay {*}$core -min 0.0 $samples

# Trigger primitives
set primitives [get_ports {prim_data[*] prim_valid}]
set_output_delay {*}$core -max [dict get $budget primitives] $primitives
set_output_delay {*}$core -min 0.0 $primitives

# History readout
set_input_delay {*}$readout -max [dict get $budget readout] [get_ports ro_l1a]
set_input_delay {*}$readout -min 0.0 [get_ports ro_l1a]
set readout_data [get_ports {ro_data[*] ro_valid ro_first}]
set_output_delay {*}$readout -max [dict get $budget readout] $readout_data
set_output_delay {*}$readout -min 0.0 $readout_data

# Raw-data bus
set_input_delay {*}$readout -max [dict get $budget raw] [get_ports {raw_in[*]}]
set_input_delay {*}$readout -min 0.0 [get_ports {raw_in[*]}]
set_output_delay {*}$readout -max [dict get $budget raw] [get_ports {raw_out[*]}]
set_output_delay {*}$readout -min 0.0 [get_ports {raw_out[*]}]

# Configuration bus
set requests [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$bus -max [dict get $budget configuration] $requests
set_input_delay {*}$bus -min 0.0 $requests
set responses [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$bus -max [dict get $budget configuration] $responses
set_output_delay {*}$bus -min 0.0 $responses

# Scan chains, one clock each: core chains 0 to 7, readout 8, configuration 9.
# The scan flops' shift input keeps its setup arc under case analysis, so the
# chains are timed in the functional mode too, against a loose budget.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
foreach {clock inputs outputs} [list $core $scan_core_in $scan_core_out \
                                     $readout [get_ports {scan_in[8]}] [get_ports {scan_out[8]}] \
                                     $bus [get_ports {scan_in[9]}] [get_ports {scan_out[9]}]] {
    set_input_delay {*}$clock -max [dict get $budget scan] $inputs
    set_input_delay {*}$clock -min 0.0 $inputs
    set_output_delay {*}$clock -max [dict get $budget scan] $outputs
    set_output_delay {*}$clock -min 0.0 $outputs
}
if {$mode eq "flow"} {
    set_input_delay {*}$core -max [dict get $budget scan] [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]
}

# Asynchronous resets
set resets [get_ports {rst_core_n rst_ro_n rst_ahb_n}]
# Each reset asserts asynchronously and is released through a synchronizer, so it gets a bound instead of a budget
set_max_delay -ignore_clock_latency 8.3167 -from $resets
# The release is retimed by the synchronizer, so no hold check applies
set_false_path -hold -from $resets

# AHB crossings
# Requests cross to the core by a four-phase handshake through synchronizers, so they get a bound of one core period
set_max_delay -ignore_clock_latency 8.3167 -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# The configuration clock is asynchronous to the core, so no hold check applies
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# Acknowledges and read data cross back through synchronizers, so they get the same bound
set_max_delay -ignore_clock_latency 8.3167 -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# The configuration clock is asynchronous to the core, so no hold check applies
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
