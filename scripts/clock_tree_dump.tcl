# Clock trees of a routed top, flat, at one corner: every pin that a clock
# reaches, with its early and late arrival, the partitions' own pins
# included. scripts/clock_diagnosis.py reads it with the layout's places and
# nets (scripts/clock_tree_odb.tcl).

set corner $::env(STA_CORNER)
foreach lib $::env(STA_LIBS_$corner) {
  read_liberty $lib
}
foreach netlist $::env(STA_NETLISTS) {
  read_verilog $netlist
}
link_design ede_top
source [file join [file dirname [info script]] read_parasitics.tcl]
read_parasitics $::env(STA_TOP_SPEF) $::env(STA_PARTITION_SPEFS)

set ::clock_tree_built 1
foreach sdc $::env(STA_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "no $property at [get_full_name $pin]: '$value'"
  }
  return $value
}

set pins [open $::env(CLOCK_DUMP_PINS) w]
puts $pins "clock,pin,cell,direction,kind,early,late"
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set instance [get_property $pin instance]
  set cell [get_property [get_property $instance liberty_cell] name]
  set direction [get_property $pin direction]
  if {[get_property $instance is_clock_gate]} {
    set kind gate
  } elseif {[get_property $pin is_register_clock] || ($direction eq "input" && [get_property $pin is_clock])} {
    set kind [expr {[get_property $instance is_macro] || [get_property $instance is_memory] ? "macro" : "register"}]
  } else {
    set kind tree
  }
  foreach clock $clocks {
    puts $pins [join [list [get_name $clock] [get_full_name $pin] $cell $direction $kind \
      [value $pin arrival_min_rise] [value $pin arrival_max_rise]] ,]
  }
}
close $pins
puts "clock tree dump of $corner written"
