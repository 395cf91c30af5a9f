# Layout tool commands of the top's designed clock tree, for
# flow/ede_top/clock_spine.tcl

# The spine's nets keep to their layers in every router and repair
proc clock_spine_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# The builder's trees under the register taps: no skew spent on timing, and
# a bound on each tree's own skew, so that the taps can be aligned by delay
proc cluster_tree_options {max_skew} {
  list -no_timing -max_skew $max_skew
}
