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
