# Timing ECO on the routed top, before fill
#
# The flow repairs hold on the trial route of the clock-tree stage, and the
# groups' scan inputs still missed hold by up to 3 ps at sign-off once routed
# (scan_in[53] into group 2). Here the routed database is extracted, the port
# budgets are taken again from the routed clock arrivals, and the remaining
# misses are repaired and routed in place. The database before the ECO is kept.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# Margins cover the difference between this extraction and sign-off's.
# A revision that keeps its base's logic rebuilds no cones here either.
set repair_args {}
if {[info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP)} {
  set repair_args -skip_pin_swap
}
repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $rules] \
  -repair_args $repair_args

extract_parasitics -ext_model_file $rules
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
