# Timing repair of a routed database, for flow/ede_top/eco.tcl: laypnr's
# repair_routed_timing extracts, repairs, routes each round in place and
# undoes rounds that lose. A revision that keeps its base's logic passes
# -skip_pin_swap, so that no cone of logic is rebuilt.
proc eco_repair_timing {setup_margin hold_margin rules keep_logic} {
  set repair_args {}
  if {$keep_logic} {
    set repair_args -skip_pin_swap
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -repair_args $repair_args
}

# Clock trees of a routed database evened out before the timing repair:
# laypnr's repair_clock_tree reroutes and extracts each round and keeps a
# round only where it gains, clock by clock. With -max_slew it aims the
# rounds at that slew on the register clock pins: without it, the shrunk
# top's clk_core round reached 82 ps at four pins, over the constraints'
# 80 ps, and was undone.
proc eco_repair_clock {max_skew max_slew rules} {
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew -extract_args [list -ext_model_file $rules]
}
