# Synthesis of one level at the slow corner, for the layout flow and scan insertion
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Libraries: slow corner, standard cells before the macros so that ps and fF are the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Registers stay one for one with the RTL, in their own polarity, so that the
# equivalence check pairs them and every flip-flop can take its scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Module borders are kept as names only, with logic optimized across them, so
# that placement and timing reports read by unit without costing delay.
set_keep_hierarchy -all -min_size $::env(SYNTH_KEEP_MIN_SIZE) -across

# Partitions that are hardened apart stay black boxes, for a level such as
# the top that is synthesized before their views exist.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
write_netlist $out/$top.v
