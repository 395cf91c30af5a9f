# The top's clk_core tree as designed (specification, section Clock plan).
# Sourced before the tree builder runs (PRE_CTS_TCL): it lays down the spine
# and hands the builder only the register clusters below it.
#
# The spine runs along the north strip, driven from a root buffer at the
# clock port, which stands between G1 and G2 near the middle of the
# partition row. It has one node buffer above each partition's clock pin;
# the nodes west of the port form one chain, those east of it another, each
# node driving the next one out:
#
#   port -> root -> G1 node -> G0 node
#                -> G2 node -> G3 node -> compare node
#
# Each node drives, through a local buffer where the chain goes on beyond it:
#   - its partition's clock pin, straight below it, and
#   - two register taps, under which the tree builder hangs the top's own
#     registers and FIFO read clocks nearest the node: one in the north
#     strip for the sinks north of the partition row's middle, one in the
#     south strip for the rest, at the end of a drop across the row on M7
#     from a drop driver beside the node.
# The nodes are the fewest buffers that reach the far partition pins within
# the tree's slew limit, which sets the lowest insertion delay that the
# partitions allow. Nodes nearer the port arrive earlier; the stage after the
# tree (post_cts.tcl) gives each partition pin and each register tap delay
# buffers until its registers meet the latest, each partition counted with
# the insertion delay of its timing model.
#
# The spine's nets run on M6 and M7 with a double-width rule. The estimates
# before routing take no account of the rule, so the alignment after the tree
# prices M6 and M7 at half their resistance, which brought the estimate at
# the partition pins within 13 ps of the routed tree (trial of run R25). The
# clusters' trees get no rule, and a bound on their own skew. Everything is found
# by query (the clock port, the partitions and their pins, the strips and the
# sinks), so the same script serves both outlines.

# The flow sources its hooks inside a procedure: the names that the procedures
# below share are global.
global spine_units spine_insts spine_tap_buffer spine_drop_buffer spine_local_buffer
set spine_block [ord::get_db_block]
set spine_units [expr {double([$spine_block getDbUnitsPerMicron])}]
set spine_buffer BUFx24_ASAP7_75t_R
set spine_tap_buffer BUFx8_ASAP7_75t_R
set spine_drop_buffer BUFx16f_ASAP7_75t_R
set spine_local_buffer BUFx16f_ASAP7_75t_R
set spine_layers M6-M7

proc spine_um {value} {
  expr {$value / $::spine_units}
}

# The core, the partition row and the two strips
set core [$spine_block getCoreArea]
set core_y0 [spine_um [$core yMin]]
set core_y1 [spine_um [$core yMax]]
set partitions {}
set row_top 0
set row_bottom $core_y1
foreach inst [$spine_block getInsts] {
  if {[[$inst getMaster] getName] in {ede_group ede_compare}} {
    lappend partitions $inst
    set row_top [expr {max($row_top, [spine_um [[$inst getBBox] yMax]])}]
    set row_bottom [expr {min($row_bottom, [spine_um [[$inst getBBox] yMin]])}]
  }
}
if {[llength $partitions] != 5} {
  error "clock spine: [llength $partitions] partitions found, 5 expected"
}
set spine_y [expr {($row_top + $core_y1) / 2}]
set south_y [expr {($core_y0 + $row_bottom) / 2}]
set row_middle [expr {($row_top + $row_bottom) / 2}]

# The clock port and its net, which still drives every sink
set clock_net [$spine_block findNet clk_core]
set clock_port [$spine_block findBTerm clk_core]
if {$clock_net eq "NULL" || $clock_port eq "NULL"} {
  error "clock spine: no clk_core port or net"
}
set port_box [$clock_port getBBox]
set port_x [spine_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# The sinks: the partitions' clock pins, which set the nodes, and the
# register and macro clock pins, each to the nearest node on its side
set nodes {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set box [$iterm getBBox]
  set x [spine_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [spine_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$inst in $partitions} {
    lappend nodes [list $x $name [$inst getName]]
  } else {
    lappend sinks [list $x $y $name]
  }
}
set nodes [lsort -real -index 0 $nodes]
if {[llength $nodes] != 5} {
  error "clock spine: [llength $nodes] partition clock pins on clk_core, 5 expected"
}
set clusters [dict create]
foreach sink $sinks {
  lassign $sink x y name
  set best 0
  for {set node 1} {$node < 5} {incr node} {
    if {abs($x - [lindex $nodes $node 0]) < abs($x - [lindex $nodes $best 0])} {
      set best $node
    }
  }
  dict lappend clusters [list $best [expr {$y >= $row_middle ? "north" : "south"}]] $name
}

# A cluster of a few sinks would need a long delay to meet the others: it
# joins the nearest cluster on its side that is large enough.
set smallest_cluster 16
dict for {key registers} $clusters {
  if {[llength $registers] >= $smallest_cluster} continue
  lassign $key node side
  set best ""
  dict for {other others} $clusters {
    lassign $other other_node other_side
    if {$other_side ne $side || [llength $others] < $smallest_cluster} continue
    if {$best eq "" || abs($other_node - $node) < abs([lindex $best 0] - $node)} {
      set best $other
    }
  }
  if {$best eq ""} {
    error "clock spine: no cluster on the $side side to take node $node's sinks"
  }
  dict lappend clusters $best {*}$registers
  dict unset clusters $key
}

# Built from the outer ends in: each insert_buffer takes the given loads off
# the port's net and drives them from a new buffer at the given place.
proc spine_buffer {cell loads x y name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set inst_name [expr {[catch {$inst getName} inst_name] ? [get_full_name $inst] : $inst_name}]
  lappend ::spine_insts [[ord::get_db_block] findInst $inst_name]
  return $inst_name
}
set spine_insts {}
set register_taps {}
proc node_loads {node} {
  upvar clusters clusters register_taps register_taps nodes nodes spine_y spine_y south_y south_y
  lassign [lindex $nodes $node] x pin
  set loads [list $pin]
  foreach side {north south} tap_y [list $spine_y $south_y] {
    if {[dict exists $clusters [list $node $side]]} {
      set tap [spine_buffer $::spine_tap_buffer [dict get $clusters [list $node $side]] \
        $x $tap_y clk_tap_${side}_$node]
      lappend register_taps $tap
      if {$side eq "south"} {
        # The drop across the row has a driver of its own beside the node, so
        # that its wire does not load the spine
        set tap [spine_buffer $::spine_drop_buffer [list $tap/A] $x $spine_y clk_drop_$node]
      }
      lappend loads $tap/A
    }
  }
  return $loads
}
set first_loads {}
# The west chain's outer segment runs past the replay inputs' bus stages in
# the north strip, which put 12 fF of coupling on its 168 um (of 27 fF), and
# reached 79 to 92 ps of slew at the G0 node against the bound of 80 (run
# R26 H): the west chain gets a repeater halfway between its nodes. The
# east segments, as long, couple under 1 fF and stay at 62 ps.
set repeated_chains {west}
foreach direction {west east} {
  # Node indices from the outer end towards the port
  set chain {}
  for {set node 0} {$node < 5} {incr node} {
    if {([lindex $nodes $node 0] < $port_x) == ($direction eq "west")} {
      lappend chain $node
    }
  }
  if {$direction eq "east"} {
    set chain [lreverse $chain]
  }
  set next {}
  foreach node $chain {
    set loads [node_loads $node]
    if {$next ne ""} {
      # A node inside the chain drives its own loads through a local buffer,
      # so that the chain's net carries only the next node and one input
      set local [spine_buffer $spine_local_buffer $loads [lindex $nodes $node 0] $spine_y clk_local_$node]
      if {$direction in $repeated_chains} {
        set next [spine_buffer $spine_buffer [list $next/A] \
          [expr {([lindex $nodes $node 0] + $next_x) / 2}] $spine_y clk_spine_repeater_$node]
      }
      set loads [list $local/A $next/A]
    }
    # Names take no brackets: the partition's g_group[0] becomes g_group_0
    set partition [string trim [regsub -all {[^A-Za-z0-9]+} [lindex [split [lindex $nodes $node 2] .] 0] _] _]
    set next [spine_buffer $spine_buffer $loads [lindex $nodes $node 0] $spine_y clk_spine_$partition]
    set next_x [lindex $nodes $node 0]
  }
  if {$next ne ""} {
    lappend first_loads $next/A
  }
}
set root [spine_buffer $spine_buffer $first_loads $port_x $spine_y clk_spine_root]

# The spine stays as built: fixed layers, a double-width rule, and no repair
# or tree builder touches its cells
set spine_nets [list clk_core]
foreach inst $spine_insts {
  if {[lsearch -exact $register_taps [$inst getName]] >= 0} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
      lappend spine_nets [[$iterm getNet] getName]
    }
  }
}
create_ndr -name clock_spine_rule -spacing {M6:0.064 M7:0.064} -width {M6:0.064 M7:0.064}
foreach net $spine_nets {
  assign_ndr -ndr clock_spine_rule -net $net
}
source $::env(CLOCK_TREE_TCL)
clock_spine_layers [get_nets $spine_nets] $spine_layers
set_dont_touch [get_cells [lmap inst $spine_insts {$inst getName}]]

# The tree builder makes trees under the register taps and for clk_cap only
set tap_nets [lmap tap $register_taps {get_full_name [get_nets -of_objects [get_pins $tap/Y]]}]
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets clk_cap] -repair_clock_nets -apply_ndr none \
  {*}[cluster_tree_options $::env(TOP_CLUSTER_SKEW)]]
puts [format "clock spine: %d buffers, spine at y = %.2f um, root at x = %.1f um, south taps at y = %.2f um" \
  [llength $spine_insts] $spine_y $port_x $south_y]
foreach node $nodes {
  puts [format "clock spine: node at x = %.1f um for %s" [lindex $node 0] [lindex $node 1]]
}
dict for {cluster registers} $clusters {
  puts [format "clock spine: node %d, %s register tap: %d sinks" {*}$cluster [llength $registers]]
}
