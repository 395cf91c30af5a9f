# Top level, functional mode (ps, fF)

# Core and capture clocks, asynchronous to each other
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_cap -period 1111 [get_ports clk_cap]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock tree slew: 80 ps at SS keeps the clock pins near 60 ps at TT
set_max_transition -clock_path 80 [all_clocks]

# Scan is off in functional mode. The flow sets FLOW_FREE_TEST_PINS to leave
# scan_en free, so that hold repair also sees the shift paths; their setup
# counts only at the shift clock, so it is cut there. test_mode stays at 0
# even in the flow: it hands the reset nets to the pins, and those paths only
# count at the shift clock.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_FREE_TEST_PINS)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# Both resets are asserted asynchronously and released through synchronizers,
# except at the FIFO pointer synchronizers, which release straight from the
# pins while both pointers are still held at zero for two more edges. Two core
# periods from the pin therefore bound every reset path. Removal keeps its
# check.
set_max_delay -ignore_clock_latency 1882 -from [get_ports {rst_core_n rst_cap_n}]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set capture [at_mean_arrival clk_cap]

# Replay links and their credits (west)
set replay_inputs [get_ports {rpl*_valid rpl*_data[*] rpl*_sop rpl*_cfg}]
set_input_delay {*}$core -max 425 $replay_inputs
set_input_delay {*}$core -min 0 $replay_inputs
set_output_delay {*}$core -max 470 [get_ports rpl*_credit]
set_output_delay {*}$core -min 0 [get_ports rpl*_credit]

# Capture streams (south)
set capture_inputs [get_ports {cap*_valid cap*_data[*] cap*_sop}]
set_input_delay {*}$capture -max 445 $capture_inputs
set_input_delay {*}$capture -min 0 $capture_inputs

# Results stream (east)
set_output_delay {*}$core -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# Resets, test and scan pins (north and south). Chains 128 to 131 lie in the
# capture domain.
set capture_scan_in [get_ports {scan_in[128] scan_in[129] scan_in[130] scan_in[131]}]
set capture_scan_out [get_ports {scan_out[128] scan_out[129] scan_out[130] scan_out[131]}]
set core_test_inputs [delete_from_list [get_ports {rst_core_n scan_en test_mode scan_in[*]}] $capture_scan_in]
set capture_test_inputs [concat [get_ports rst_cap_n] $capture_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out[*]] $capture_scan_out]
set_input_delay {*}$core -max 425 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_input_delay {*}$capture -max 425 $capture_test_inputs
set_input_delay {*}$capture -min 0 $capture_test_inputs
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$capture -max 470 $capture_scan_out
set_output_delay {*}$capture -min 0 $capture_scan_out

# In functional mode scan_en is 0, so the scan inputs reach no register and
# the scan outputs carry nothing that the tester samples. Their setup is
# timed in shift mode, at 4 ns of the 10 ns; hold stays checked here.
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]
