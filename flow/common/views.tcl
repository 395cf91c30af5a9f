# Timing view of a partition at one corner, and its abstract LEF
#
# Each corner gets a session of its own: with several corners loaded, the fast
# view takes the slow corner's clock-to-output and hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# Parasitics: extracted from a routed database, estimated before that
set source [file tail $::env(ODB_IN)]
set stage [string index $source 0]
if {[string match {5_route*} $source] || $stage >= 6} {
  set spef [file rootname $::env(VIEW_LIB)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {$stage == 5} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The SDC has no driving cell on the ports, since the model would count it
# into every arc and the top adds its own drivers.
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
