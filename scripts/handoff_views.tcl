# Hand-off views of the routed top at one corner and mode

# Each corner gets a session of its own: with several corners loaded, the fast
# model takes the slow corner's clock-to-output and hides hold at the parent.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints of the mode, with the tree built, so that the port budgets count
# from the mean clock arrival of the top's registers as at sign-off. The
# partitions are timing models here, so their registers are not in that mean.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The constraints as the parent applies them, with every reference pin written out
if {[info exists ::env(HANDOFF_SDC_OUT)] && $::env(HANDOFF_SDC_OUT) ne ""} {
  write_sdc -digits 3 $::env(HANDOFF_SDC_OUT)
}

# Timing model, with the clock insertion delays of the tree inside
if {[info exists ::env(HANDOFF_LIB_OUT)] && $::env(HANDOFF_LIB_OUT) ne ""} {
  set_clock_latency -source 0 [all_clocks]
  report_checks -path_delay max -format end -group_path_count 1
  report_checks -path_delay min -format end -group_path_count 1
  write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIB_OUT)]] \
    -cell_name ede_top $::env(HANDOFF_LIB_OUT)
}

# Abstract: pins, supply straps and every layer in use blocked over the outline
if {[info exists ::env(HANDOFF_LEF_OUT)] && $::env(HANDOFF_LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
}
