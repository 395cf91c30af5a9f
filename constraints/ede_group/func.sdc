# Channel group partition, functional mode (ps, fF)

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

# Replay bus, credit and reset (north)
set north_inputs [get_ports {rst_core_n rpl_valid rpl_sop rpl_cmd[*] rpl_data[*]}]
set_input_delay {*}$outside -max 350 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 350 [get_ports rpl_credit]
set_output_delay {*}$outside -min 0 [get_ports rpl_credit]

# Capture words in, mismatch stream out (south)
set south_inputs [get_ports {cap_valid cap_tag[*] cap_data[*]}]
set south_outputs [get_ports {cap_ready mis_valid mis_kind[*] mis_data[*]}]
set_input_delay {*}$outside -max 350 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 350 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Scan and test pins (north), timed like data in this mode
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 350 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 350 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
