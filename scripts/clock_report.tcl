# Clock insertion delay and skew of one routed level at one corner

set level $::env(STA_LEVEL)
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set failures {}

# Libraries, netlists and parasitics. At the top the partitions' own netlists
# and SPEFs stand in for their instances, as in flat timing.
foreach lib $::env(STA_LIBS_$corner) {
  read_liberty $lib
}
foreach netlist $::env(STA_NETLISTS) {
  read_verilog $netlist
}
link_design $level
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    error "unlinked cell [get_full_name $cell]"
  }
}
source [file join [file dirname [info script]] read_parasitics.tcl]
read_parasitics $::env(STA_TOP_SPEF) $::env(STA_PARTITION_SPEFS)

set ::clock_tree_built 1
foreach sdc $::env(STA_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A sink's arrival is taken midway between its early and late arrival, so
# that the derates do not count as skew.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]: '$early' '$late'"
  }
  expr {($early + $late) / 2}
}

# Clock-tree pins: every pin that a clock reaches as a clock, from the port
# through buffers, gates and muxes to register and macro clock pins
set tree {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend tree [get_name $clock] $pin
  }
}

set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $tree $clock]} {
    lappend failures "$clock reaches no pin"
    continue
  }

  # Insertion delay at register and macro clock pins. A clock gate's clock
  # pin is part of the tree, not a sink.
  set times [dict create registers {} macros {}]
  foreach pin [dict get $tree $clock] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macros" : "registers"}]
      dict lappend times $kind [arrival $pin]
    }
  }
  set all [concat {*}[dict values $times]]
  if {![llength $all]} {
    lappend failures "$clock has no register or macro sink"
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  dict for {kind values} $times {
    if {![llength $values]} {
      continue
    }
    lappend rows [format "insertion %-11s %-6s %-6s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $level $mode $corner $clock $kind \
      [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] $skew]
  }
}

set out [open $::env(STA_ROWS) w]
puts $out [join $rows \n]
foreach failure $failures {
  puts $out "failed $level $mode $corner: $failure"
}
close $out
puts [join $rows \n]
foreach failure $failures {
  puts "failed: $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
