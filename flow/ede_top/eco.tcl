# Timing ECO on the routed top, one corner a session
#
# The port budgets count from a register near the mean clock arrival, which
# a session with both corners picks over both. Sign-off times one corner a
# session, and on the shrunk revision the two choices lay 30 ps apart on the
# west inputs. So each corner is repaired in a session of its own, on the
# extracted routed database, with the budgets taken again from the routed
# clock arrivals, and each round is routed in place.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB_IN)
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
set_dont_use $::env(ECO_DONT_USE)

# Parasitics of the routed wires, read back for timing
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ECO_ODB_OUT)].spef
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_for_timing $rules $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The data ports' nets were kept out of the repairs before routing
source [file join [file dirname [info script]] port_nets.tcl]
unset_dont_touch [output_port_nets]
unset_dont_touch [input_port_nets]

puts "eco $::env(ECO_CORNER): before"
report_worst_slack -max
report_worst_slack -min

source $::env(ECO_REPAIR_TCL)

# Clock trees. The tree builder leaves the top's registers spread over about
# 110 ps at SS, and sign-off holds the registers on port paths within 5% of
# the period of their mean arrival: in one base layout 14 replay input
# registers lay 54 ps early. The first session evens the trees out to 60 ps
# of skew on the routed database (ECO_CLOCK_SKEW) before its timing repair,
# so that the hold padding of the data ports is sized against the trees that
# stay: done after the repair, it left the base top with 5,541 hold buffers,
# against 5,294 with it first (trials of run R20).
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW) ne ""} {
  eco_repair_clock $::env(ECO_CLOCK_SKEW) $::env(ECO_CLOCK_SLEW) $rules
  extract_for_timing $rules $spef
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  puts "eco $::env(ECO_CORNER): after the clock trees"
  report_worst_slack -max
  report_worst_slack -min
}

# Margins (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ps) cover the difference
# between this extraction and sign-off's, which times the top's clock tree
# about 3% slower: on the shrunk revision's res_ready 23 ps of setup, between
# clocks that part early in the tree. The repair command is the layout tool's
# own (ECO_REPAIR_TCL).
set keep_logic [expr {[info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP)}]
eco_repair_timing $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $rules $keep_logic

extract_for_timing $rules $spef
puts "eco $::env(ECO_CORNER): after"
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_ODB_OUT)
