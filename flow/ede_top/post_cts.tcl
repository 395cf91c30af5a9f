# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built: read the SDC again, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Long trunks. Trunks of 120 to 130 um that the tree builder left between
# the strips and the channels reached 88 to 142 ps of slew at the next buffer
# at SS, against the constraints' 80 ps, so they get a repeater every 100 um.
repair_clock_nets -max_wire_length 100

# Compare partition's clock pin. The tree builder keeps it early, because
# res_data counts from the ideal clock while the tree is built. Delay buffers
# at the pin bring the partition's registers (pin arrival plus the insertion
# delay in its timing model) to the mean arrival of the top's registers, so
# that res_ready and res_data share the 941 ps as their budgets intend.
# Placement estimates put the top's register tree 110 ps earlier than global
# routing does, so the pin is timed on a trial global route.
set compare_clock [get_pins u_compare/clk_core]

set model [open $::env(TOP_COMPARE_LIB_SS)]
set text [read $model]
close $model
set clock_pin [string first {pin("clk_core")} $text]
if {$clock_pin < 0 || ![regexp -start $clock_pin \
      {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} $text -> insertion_values]} {
  error "no clock insertion delay for clk_core in $::env(TOP_COMPARE_LIB_SS)"
}
set compare_insertion [lindex [split $insertion_values ,] 2]

proc late_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

global_route
estimate_parasitics -global_routing
set target [expr {[mean_clock_arrival clk_core slow] - $compare_insertion}]
set iterm [[ord::get_db_block] findITerm u_compare/clk_core]
set box [$iterm getBBox]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
set added 0
while {[late_clock_arrival $compare_clock] < $target - 10 && $added < 16} {
  global_route -start_incremental
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $compare_clock -location $location \
    -buffer_name compare_clock_delay -net_name compare_clock_delay
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr added
}
puts [format "compare clock pin: %d delay buffers, arrival %.1f ps for %.1f ps (mean register arrival less %.1f ps inside)" \
  $added [late_clock_arrival $compare_clock] $target $compare_insertion]

# Ports straight into a partition. The partitions' models ask 70 to 85 ps of
# hold at res_ready and at their scan inputs at the fast corner, and the
# groups' scan inputs came out 10.5 ps worse at sign-off than in the flow.
# These pins are padded to 25 ps before the general repair, which holds 10,
# and the ECO after routing mends what the route takes. At 40 ps, four
# buffers on res_ready left it 15 ps short of setup once routed, with 52 ps
# of hold. The padding is kept out of the repair's reach, since it removes
# buffers that setup alone does not need.
proc pad_hold {pins hold_margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set padded 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set box [[$block findITerm $name] getBBox]
    set at [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    for {set count 0} {[get_property $pin slack_min] < $hold_margin && $count < 4} {incr count} {
      global_route -start_incremental
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $at \
        -buffer_name partition_input_hold -net_name partition_input_hold]
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      set_dont_touch [get_cells [expr {[catch {$buffer getName} buffer_name] ? [get_full_name $buffer] : $buffer_name}]]
      set pin [get_pins $name]
      incr padded
    }
  }
  return $padded
}

set padded [pad_hold [get_pins {u_compare/res_ready u_compare/scan_in[*]}] 25]
puts "compare inputs: $padded hold buffers"
set padded [pad_hold [get_pins {g_group*/scan_in[*]}] 25]
puts "group scan inputs: $padded hold buffers"

# Ports. At this stage the fast corner's estimates differ from the routed
# layout's by up to 90 ps at the budgets' reference register, and the
# padding that they ask for is not needed later.
# - Outputs: padding added here left seven buffers on each res_data bit of
#   the shrunk top, and 137 ps of setup missing after routing.
# - Inputs: in run R17 B the base top carried 2,651 hold buffers on paths
#   from the replay inputs and 2,991 from the capture inputs, added here and
#   at global routing, and once routed the median of their worst hold paths
#   had 76 and 65 ps left at FF.
# The data ports' nets stay out of the repairs until the ECO, which pads them
# on the extracted routed database.
source [file join [file dirname [info script]] port_nets.tcl]
set_dont_touch [output_port_nets]
set_dont_touch [input_port_nets]

repair_timing_helper
detailed_placement
check_placement -verbose
