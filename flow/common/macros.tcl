# Macros to their planned places. Each is found by its master's name; copies
# of one master take their places in the order of their instance names.
source $::env(PLAN_TCL)

set block [ord::get_db_block]
foreach entry $plan_macros {
  lassign $entry master index x y orient
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend copies [$inst getName]
    }
  }
  set copies [lsort -dictionary $copies]
  if {$index >= [llength $copies]} {
    error "the plan has $master number $index, the netlist [llength $copies] of them"
  }
  set name [lindex $copies $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macro $name ($master) at $x $y $orient"
}
