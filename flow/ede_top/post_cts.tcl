# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built: read the SDC again, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Alignment of the designed tree (clock_spine.tcl). The spine's leaves arrive
# together; below them the partitions' registers lie their models' insertion
# delay behind the pins, and the top's registers their builder tree's delay
# behind the register taps. Each register tap, and each partition pin, gets
# delay buffers ahead of it until its registers meet the latest of them all,
# on a trial global route (the spine's layers are fixed, so its estimate is
# the routed tree's). Arrivals are the slow corner's, midway between early
# and late, as the clock report takes them.
proc model_insertion {lib} {
  set model [open $lib]
  set text [read $model]
  close $model
  set clock_pin [string first {pin("clk_core")} $text]
  if {$clock_pin < 0 || ![regexp -start $clock_pin \
        {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} $text -> values]} {
    error "no clock insertion delay for clk_core in $lib"
  }
  return [lindex [split $values ,] 2]
}
set insertion [dict create ede_group [model_insertion $::env(TOP_GROUP_LIB_SS)] \
  ede_compare [model_insertion $::env(TOP_COMPARE_LIB_SS)]]

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Items to align: each partition's clock pin, with its model's insertion, and
# each register tap, with a sample of the register clock pins below it (every
# fifth, by name), found by walking the tree down from the tap. Delay buffers
# go in front of the pin, or of the tap's input.
set block [ord::get_db_block]
proc sinks_below {iterm} {
  set sinks {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[sinks_below $output]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  return $sinks
}
set items [dict create]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clk_tap_} $name]} {
    set sinks [lsort [sinks_below [$inst findITerm Y]]]
    set sample {}
    for {set index 0} {$index < [llength $sinks]} {incr index 5} {
      lappend sample [lindex $sinks $index]
    }
    set iterm [$inst findITerm A]
    set offset 0
  } elseif {$master in {ede_group ede_compare}} {
    set iterm [$inst findITerm clk_core]
    set sample [list "$name/clk_core"]
    set offset [dict get $insertion $master]
  } else {
    continue
  }
  set box [$iterm getBBox]
  dict set items $name [dict create input "$name/[[$iterm getMTerm] getName]" sinks $sample offset $offset added 0 \
    location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]]
}
if {[dict size $items] < 13} {
  error "clock alignment: [dict size $items] register taps and partition pins found, 13 or more expected"
}

proc item_arrival {item} {
  set total 0
  foreach sink [dict get $item sinks] {
    set total [expr {$total + [slow_arrival [get_pins $sink]]}]
  }
  expr {$total / [llength [dict get $item sinks]] + [dict get $item offset]}
}

# The spine's double-width wires on M6 and M7 have half the resistance that
# the estimate gives a wire of those layers. The alignment prices them so,
# from the platform's own values, and the values are restored before any
# signal net is repaired.
proc set_spine_layer_rc {scale} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  foreach layer {M6 M7} {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance]} {
      error "no wire values of $layer in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] -capacitance $capacitance
  }
}
global_route
set_spine_layer_rc 0.5
estimate_parasitics -global_routing
# The target is the latest item at the start. An item takes a buffer while
# it is more than half a buffer's delay (measured, at first 30 ps) short.
set arrivals [dict map {name item} $items {item_arrival $item}]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set step 30.0
for {set round 0} {$round < 16} {incr round} {
  puts "clock alignment round $round, target [format %.1f $target]: [join [lmap {name arrival} $arrivals {format %.1f $arrival}] { }]"
  set late {}
  dict for {name arrival} $arrivals {
    if {$arrival < $target - $step / 2} {
      lappend late $name
    }
  }
  if {![llength $late]} {
    break
  }
  global_route -start_incremental
  foreach name $late {
    # The spine's cells are dont_touch, and so are the delay buffers
    set cell [get_cells $name]
    set is_tap [regexp {^clk_tap_} $name]
    if {$is_tap} {
      unset_dont_touch $cell
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [dict get $items $name input]] \
      -location [dict get $items $name location] -buffer_name clock_align -net_name clock_align]
    set_dont_touch [get_cells [expr {[catch {$buffer getName} buffer_name] ? [get_full_name $buffer] : $buffer_name}]]
    if {$is_tap} {
      set_dont_touch $cell
    }
    dict set items $name added [expr {[dict get $items $name added] + 1}]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set before $arrivals
  set arrivals [dict map {name item} $items {item_arrival $item}]
  set gains [lmap name $late {expr {[dict get $arrivals $name] - [dict get $before $name]}}]
  set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
}

# Fine trim: the delay buffers come in steps of about 30 ps, so each item's
# delay buffers, and a register tap itself, are sized one by one among
# buffers of like drive to bring the item nearest the target. Sizes keep the
# place and the pins, so the trial route stands.
set trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set tap_cells {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
proc trim_knobs {name item} {
  # The delay buffers in front of the item's input, nearest first, and a
  # register tap itself
  set knobs {}
  set pin [get_pins [dict get $item input]]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![string match clock_align* [get_full_name $cell]]} {
      break
    }
    lappend knobs $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  if {[regexp {^clk_tap_} $name]} {
    lappend knobs [get_cells $name]
  }
  return $knobs
}
set arrivals [dict map {name item} $items {item_arrival $item}]
set trimmed 0
dict for {name item} $items {
  foreach cell [trim_knobs $name $item] {
    set error [expr {abs([item_arrival $item] - $target)}]
    if {$error < 3} {
      break
    }
    set original [get_property [get_lib_cells -of_objects $cell] name]
    set best [list $original $error]
    unset_dont_touch $cell
    # A tap drives a whole cluster tree, so it keeps a strong size
    set masters [expr {[string match clk_tap_* [get_full_name $cell]] ? $tap_cells : $trim_cells}]
    foreach master $masters {
      if {$master eq $original} continue
      replace_cell $cell $master
      estimate_parasitics -global_routing
      set error [expr {abs([item_arrival $item] - $target)}]
      if {$error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    replace_cell $cell [lindex $best 0]
    estimate_parasitics -global_routing
    set_dont_touch $cell
    if {[lindex $best 0] ne $original} {
      incr trimmed
    }
  }
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock alignment: $trimmed cells sized in the fine trim"

set arrivals [dict map {name item} $items {item_arrival $item}]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
dict for {name arrival} $arrivals {
  puts [format "clock alignment: %-28s %3d delay buffers, registers at %.1f ps" $name \
    [dict get $items $name added] $arrival]
}
puts [format "clock alignment: spread %.1f ps after %d rounds" \
  [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}] $round]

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
