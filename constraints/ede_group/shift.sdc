# Channel group partition, scan shift mode (ps, fF)

# Derates, drivers and loads shared by every mode
source [file join [file dirname [info script]] common.sdc]

# Core clock from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock tree slew: 80 ps at SS keeps the clock pins near 60 ps at TT
set_max_transition -clock_path 80 [all_clocks]

# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Every port gets 4 ns of the 10 ns on the tester's side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n rpl_valid rpl_sop rpl_cmd[*] rpl_data[*] cap_valid cap_tag[*] cap_data[*] scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
