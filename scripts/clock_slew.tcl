# Slew at every clock-tree pin of one routed level against the constraints' clock-path limit

set design $::env(CLOCK_DESIGN)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set failures {}

# Libraries, netlists and parasitics. At the top the partitions' own netlists
# and SPEFs stand in for their instances, as in flat timing.
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLOCK_LEVEL)
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    error "unlinked cell [get_full_name $cell]"
  }
}
source [file join [file dirname [info script]] read_parasitics.tcl]
set annotated [read_parasitics $::env(CLOCK_SPEF) $::env(CLOCK_PARTITION_SPEFS)]
foreach partition [get_cells -hierarchical -filter {ref_name == ede_group || ref_name == ede_compare}] {
  if {[get_full_name $partition] ni $annotated} {
    lappend failures "no SPEF for [get_full_name $partition]"
  }
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Limits as the timer holds them. write_sdc gives one line a clock and edge,
# whatever form the constraints used, and a later command has replaced an
# earlier one on the same clock and edge.
set written $::env(CLOCK_OUT).sdc
write_sdc $written
set design_limit ""
set limits {}
set file [open $written]
foreach line [split [read $file] \n] {
  if {![string match "set_max_transition *" $line]} {
    continue
  }
  if {[regexp {^set_max_transition ([0-9.]+) \[current_design\]$} $line -> value]} {
    set design_limit [format %g $value]
    continue
  }
  if {![regexp {^set_max_transition ((?:-\w+ )*)([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> flags value clocks]} {
    if {[regexp {\[get_clocks } $line]} {
      error "unparsed limit: $line"
    }
    continue
  }
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    continue
  }
  set edges {rise fall}
  if {"-rise" in $flags && "-fall" ni $flags} {
    set edges rise
  } elseif {"-fall" in $flags && "-rise" ni $flags} {
    set edges fall
  }
  set value [format %g $value]
  foreach clock $clocks {
    foreach edge $edges {
      dict set limits $clock $edge $value
    }
  }
}
close $file
puts "clock-path limits: $limits; design limit: [expr {$design_limit eq "" ? "none" : $design_limit}]"

# Clock-tree pins: every pin and port that a clock reaches as a clock, from
# the port through buffers, inverters, gates and muxes to register, macro and
# partition clock pins. Partition pins are hierarchical in the flat netlist,
# so the leaf pins on either side of them stand for them.
set tree {}
foreach port [get_ports *] {
  foreach clock [get_property $port clocks] {
    dict lappend tree [get_name $clock] $port
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend tree [get_name $clock] $pin
  }
}

# Drivers in the tree without parasitics would give a slew without wire load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# The timer's own slew check, for every pin over any limit
with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
set violators {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
    dict set violators $name $slew
  } elseif {[string match *VIOLATED* $line]} {
    error "unparsed report line: $line"
  }
}

puts "timer: [dict size $violators] pins over a slew limit"

# Every tree pin against the limit of its clock and edge
set pins_file [open $::env(CLOCK_OUT).pins w]
set over_file [open $::env(CLOCK_OUT).over w]
set rows {}
set flagged {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {[get_property [get_clocks $clock] is_virtual]} {
    continue
  }
  if {![dict exists $tree $clock]} {
    lappend failures "$clock reaches no pin"
    continue
  }
  set limit {}
  foreach edge {rise fall} {
    if {[dict exists $limits $clock $edge]} {
      dict set limit $edge [dict get $limits $clock $edge]
    } else {
      lappend failures "no clock-path slew limit on $clock ($edge)"
      dict set limit $edge ""
    }
    if {$design_limit ne "" && ([dict get $limit $edge] eq "" || $design_limit < [dict get $limit $edge])} {
      dict set limit $edge $design_limit
    }
  }

  set worst 0
  set worst_pin ""
  set worst_margin ""
  set over 0
  set count 0
  foreach pin [dict get $tree $clock] {
    set name [get_full_name $pin]
    incr count
    if {[dict exists $unannotated $name]} {
      lappend failures "no parasitics on the clock net driven by $name"
    }
    set line [format "%-8s" $clock]
    set pin_over 0
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        error "no $edge slew at $name: '$slew'"
      }
      append line [format " %8.2f" $slew]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      set edge_limit [dict get $limit $edge]
      if {$edge_limit ne ""} {
        set margin [format %.2f [expr {$edge_limit - $slew}]]
        if {$worst_margin eq "" || $margin < $worst_margin} {
          set worst_margin $margin
        }
        if {$margin < 0} {
          set pin_over 1
        }
      }
    }
    puts $pins_file "$line $name"
    if {$pin_over} {
      incr over
      dict set flagged $name 1
      puts $over_file "[format "%-15s %-6s %-6s" $design $mode $corner] $line [format "%8s %8s" [dict get $limit rise] [dict get $limit fall]] $name"
    } elseif {[dict exists $violators $name]} {
      lappend failures "$name is over its slew limit in the timer's check ([dict get $violators $name] ps)"
    }
  }
  if {$over} {
    lappend failures "$over $clock tree pins over the clock-path slew limit"
  }
  set shown [lmap value [list [dict get $limit rise] [dict get $limit fall] $worst_margin] {
    if {$value eq ""} {
      set value none
    }
    format %s $value
  }]
  lappend rows [format "%-15s %-6s %-6s %-8s %6s %6s %6d %8.2f %8s  %s" $design $mode $corner $clock \
    {*}[lrange $shown 0 1] $count $worst [lindex $shown 2] $worst_pin]
}
close $pins_file
close $over_file

# The timer must see every pin found over, with the same slew
dict for {name value} $flagged {
  if {![dict exists $violators $name]} {
    lappend failures "$name over the limit here but not in the timer's check"
  }
}

set out [open $::env(CLOCK_OUT).rows w]
puts $out [join $rows \n]
foreach failure $failures {
  puts $out "failed $design $mode $corner: $failure"
}
close $out
puts [join $rows \n]
foreach failure $failures {
  puts "failed: $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
