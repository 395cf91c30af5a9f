# Nets at the top's data ports that the repairs before routing leave alone,
# so that the ECO pads them for hold on the extracted routed database.

# Nets between the top's output ports and the cells that drive them: the
# port's own net, and the input nets of a port buffer
proc output_port_nets {} {
  set nets {}
  foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -of_objects $port]
    lappend nets $net
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
      }
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        lappend nets [get_nets -of_objects $input]
      }
    }
  }
  return $nets
}

# Nets between the top's data inputs and the cells that they feed: the
# port's own net, and every net of the repeater chain or tree that the
# placement's repairs hung on it (buffers behind buffers), up to the first
# cell that is not a buffer. Clocks are left out, and so are scan_en and
# test_mode, which are constant in the functional mode and feed buffer trees.
proc input_port_nets {} {
  set nets {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in {scan_en test_mode}} {
      continue
    }
    set front [list [get_nets -of_objects $port]]
    while {[llength $front] > 0} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      lappend nets $net
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
          continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend front [get_nets -of_objects $output]
        }
      }
    }
  }
  return $nets
}
