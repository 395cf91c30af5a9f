# Places and wires of a top's layout for scripts/clock_diagnosis.py: every
# instance's centre and master, and every clock net with its routed length,
# driver and loads.
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set out [open $::env(CLOCK_DUMP_PLACES) w]
puts $out "instance,master,x,y"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s,%s,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]]
}
close $out

# Each clock net: routed length in um (-1 without wires, so that a layout
# before routing is told apart from a short net), driver and loads
set out [open $::env(CLOCK_DUMP_WIRES) w]
puts $out "net,length,driver,loads"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : [$wire getLength] / $units}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    set driver [$bterm getName]
  }
  puts $out [format "%s,%.1f,%s,%s" [$net getName] $length $driver [join $loads " "]]
}
close $out
puts "places and clock wires written"
