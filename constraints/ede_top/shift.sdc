# Top level, scan shift mode (ps, fF)

# Both clocks from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cap -period 10000 [get_ports clk_cap]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock tree slew: 80 ps at SS keeps the clock pins near 60 ps at TT
set_max_transition -clock_path 80 [all_clocks]

# Shift: every scan flop takes its scan input, every clock gate is open and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The two clocks stay unrelated, and every chain stays in its domain. The FIFO
# pointers and tags still cross, with the bounds of the shared constraints.

# In shift the tester holds both resets through whole shift cycles, and
# test_mode hands the reset nets to the pins, so a reset path is bounded by
# one shift period from the pin.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_cap_n}]

# Every port gets 4 ns of the 10 ns on the tester's side, on the clock of
# its domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set capture [at_mean_arrival clk_cap]

set capture_inputs [get_ports {cap*_valid cap*_data[*] cap*_sop rst_cap_n scan_in[128] scan_in[129] scan_in[130] scan_in[131]}]
set core_inputs [delete_from_list [all_inputs] [concat $capture_inputs [get_ports {clk_core clk_cap}]]]
set capture_outputs [get_ports {scan_out[128] scan_out[129] scan_out[130] scan_out[131]}]
set core_outputs [delete_from_list [all_outputs] $capture_outputs]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$capture -max 4000 $capture_inputs
set_input_delay {*}$capture -min 0 $capture_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$capture -max 4000 $capture_outputs
set_output_delay {*}$capture -min 0 $capture_outputs
