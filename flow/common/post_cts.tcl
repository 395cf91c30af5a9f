# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built: read the SDC again, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
