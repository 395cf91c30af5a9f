# Compare partition, functional mode (ps, fF)

# Derates, drivers and loads shared by every mode
source [file join [file dirname [info script]] common.sdc]

# Core clock
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock tree slew: 80 ps at SS keeps the clock pins near 60 ps at TT
set_max_transition -clock_path 80 [all_clocks]

# Scan is off in functional mode: scan_en keeps every scan flop on its data
# input and test_mode is unused here. The flow sets FLOW_FREE_TEST_PINS to
# leave both free, so that hold repair also sees the shift paths.
if {![info exists ::env(FLOW_FREE_TEST_PINS)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port budgets against the mean clock arrival at the registers. Every port is
# registered in the partition and again in the top, so each side gets 350 ps
# of the 941 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Mismatch streams of the four groups and the reset (south, north)
set mismatch_inputs [get_ports {rst_core_n mis*_valid mis*_kind[*] mis*_data[*]}]
set_input_delay {*}$outside -max 350 $mismatch_inputs
set_input_delay {*}$outside -min 0 $mismatch_inputs

# Results stream (east): the block's 470 ps outside the top's east pins, and
# 100 ps for the top's port buffers, its wires to the east edge and the
# alignment of this partition's clock pin
set_input_delay {*}$outside -max 570 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 570 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# Scan and test pins (north), timed like data in this mode
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 350 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 350 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
