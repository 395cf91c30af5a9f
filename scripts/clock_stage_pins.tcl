# Clock arrival at each partition's clock pin of a top at SS, on the estimate
# of one layout stage: placement estimates after the tree, the global route's
# guides, or the routed layout's SPEF. The partitions are their timing models.
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [file rootname [file tail $::env(CLOCK_ODB)]]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set estimate spef
} elseif {[string match 5_1_grt* $stage]} {
  read_guides [file join [file dirname $::env(CLOCK_ODB)] route.guide]
  estimate_parasitics -global_routing
  set estimate global_route
} else {
  estimate_parasitics -placement
  set estimate placement
}
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set out [open $::env(CLOCK_ROWS) w]
puts $out "stage,estimate,pin,early,late"
foreach pin [get_pins {g_group*/clk_core u_compare/clk_core}] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  puts $out [join [list $stage $estimate [get_full_name $pin] $early $late] ,]
}
# The top's own registers of clk_core, for their mean
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} continue
  if {![get_property $pin is_register_clock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  error "no register of clk_core"
}
puts $out [join [list $stage $estimate top_registers \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] ,]
close $out
puts "stage pins written: $stage ($estimate)"
