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

# Targets of the top's clock plan. The top's own registers are those outside
# the partitions; the registers on port paths are those that a data port
# (replay, capture, results) reaches or is reached from without another
# register between. Scan, test and reset pins reach nearly every register and
# are left out.
proc in_partition {pin} {
  regexp {^(g_group\[[0-9]+\]\.u_group|u_compare)/} [get_full_name $pin]
}
proc top_register_arrivals {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    set cell [get_property $pin instance]
    if {[in_partition $pin] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      dict set arrivals [get_full_name $cell] [arrival $pin]
    }
  }
  return $arrivals
}
if {$level eq "ede_top"} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals [top_register_arrivals [dict get $tree $clock]]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    # Registers on port paths, each within the window of the mean
    set port_registers {}
    foreach port [get_ports -filter "direction == input" {rpl* cap* res*}] {
      foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
        lappend port_registers [get_full_name [get_property $endpoint instance]]
      }
    }
    foreach port [get_ports -filter "direction == output" {rpl* cap* res*}] {
      foreach startpoint [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $startpoint direction] ne "input"} {
          lappend port_registers [get_full_name [get_property $startpoint instance]]
        }
      }
    }
    set worst 0
    set worst_register ""
    set counted 0
    foreach register [lsort -unique $port_registers] {
      if {![dict exists $arrivals $register]} continue
      incr counted
      set offset [expr {abs([dict get $arrivals $register] - $mean)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_register $register
      }
    }
    set window $::env(CLOCK_PORT_WINDOW)
    lappend rows [format "target %-11s %-6s %-6s %-8s port registers: %d, worst %.1f ps from the mean (%s), at most %s %s" \
      $level $mode $corner $clock $counted $worst $worst_register $window [expr {$worst <= $window ? "met" : "MISSED"}]]
    if {$worst > $window} {
      lappend failures "$clock port register $worst_register lies [format %.1f $worst] ps from the mean, over $window"
    }
    if {$clock ne "clk_core" || $corner ne "SS"} {
      continue
    }

    # Skew between any partition's registers and the top's, and the
    # insertion of the top's registers
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set every [lmap pin [dict get $tree $clock] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_clock_gate] || !([get_property $pin is_register_clock] || [get_property $pin is_clock])} continue
      arrival $pin
    }]
    set skew [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]
    lassign $::env(CLOCK_INSERTION_RANGE) range_low range_high
    set skew_limit $::env(CLOCK_SKEW_TARGET)
    lappend rows [format "target %-11s %-6s %-6s %-8s skew of all registers: %.1f ps, at most %s %s" \
      $level $mode $corner $clock $skew $skew_limit [expr {$skew <= $skew_limit ? "met" : "MISSED"}]]
    lappend rows [format "target %-11s %-6s %-6s %-8s insertion of the top's registers: %.1f to %.1f ps, within %s to %s %s" \
      $level $mode $corner $clock $low $high $range_low $range_high \
      [expr {$low >= $range_low && $high <= $range_high ? "met" : "MISSED"}]]
    if {$skew > $skew_limit} {
      lappend failures "$clock skew [format %.1f $skew] ps over $skew_limit"
    }
    if {$low < $range_low || $high > $range_high} {
      lappend failures "$clock insertion of the top's registers [format %.1f $low] to [format %.1f $high] ps outside $range_low to $range_high"
    }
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
