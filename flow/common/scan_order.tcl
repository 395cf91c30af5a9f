# Chain order kept from an earlier layout
#
# A revision of a layout stitches its chains in the order that the chain list
# of its base gives (scripts/scan_chains.tcl, SCAN_ORDER), so that the netlist
# and the test patterns stay as they were. Without a list, every chain is
# ordered by place.
proc kept_chain_order {block chain} {
  if {![info exists ::env(SCAN_ORDER)] || $::env(SCAN_ORDER) eq ""} {
    return {}
  }
  if {![info exists ::kept_chains]} {
    set ::kept_chains {}
    set list [open $::env(SCAN_ORDER)]
    while {[gets $list line] >= 0} {
      if {[regexp {^(\d+) (\d+) [01] (\S+)$} $line -> number index name]} {
        dict lappend ::kept_chains $number $name
      }
    }
    close $list
    set ::kept_flops {}
    foreach inst [$block getInsts] {
      dict set ::kept_flops [string map {\\ {}} [$inst getName]] $inst
    }
  }
  if {![dict exists $::kept_chains $chain]} {
    error "scan order: chain $chain is not in $::env(SCAN_ORDER)"
  }
  set order {}
  foreach name [dict get $::kept_chains $chain] {
    if {![dict exists $::kept_flops $name]} {
      error "scan order: flop $name of chain $chain is not in the design"
    }
    set inst [dict get $::kept_flops $name]
    set box [$inst getBBox]
    lappend order [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $order
}
