# Functional ECO in metal only: the patch's gates go onto free spare cells

# Libraries of both corners, database, constraints
define_corners ss ff
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Patch from scripts/eco_patch.py: eco_gates, eco_rewires, eco_alternatives
source $::env(ECO_PATCH)
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

# Names in the patch
foreach rewire $eco_rewires {
  lassign $rewire instance pin net
  if {[$block findInst $instance] eq "NULL"} {
    error "eco: no instance $instance"
  }
}
set new_nets {}
foreach gate $eco_gates {
  lappend new_nets [lindex $gate 2]
}
foreach gate $eco_gates {
  foreach {pin net} [lindex $gate 3] {
    if {$net ni $new_nets && [$block findNet $net] eq "NULL"} {
      error "eco: no net $net"
    }
  }
}

# Free spares: every input on a spare tie net
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match *$eco_library_suffix $master]} {
    continue
  }
  set inputs 0
  set tied 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      incr tied
    }
  }
  if {$inputs > 0 && $tied == $inputs} {
    dict lappend free [string range $master 0 end-[string length $eco_library_suffix]] $inst
  }
}
dict for {type cells} $free {
  puts "eco: [llength $cells] free $type"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Where a base net starts: its driving cell, or its port
proc source_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: net [$net getName] has no driver"
}

# Of the base nets that carry the same value, the one whose source lies
# nearest to the given point
proc nearest_net {name point} {
  set names [list $name]
  if {[dict exists $::eco_alternatives $name]} {
    set names [dict get $::eco_alternatives $name]
  }
  set best ""
  foreach candidate $names {
    set net [$::block findNet $candidate]
    set length [distance [source_point $net] $point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {[llength $names] > 1} {
    lappend ::equal_choices "$name -> [$best getName]"
  }
  return $best
}
set equal_choices {}

# Wires before the edit
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_print $net]
  }
}

# Loads of the new nets
set load_points {}
foreach rewire $eco_rewires {
  lassign $rewire instance pin net
  if {$net in $new_nets} {
    dict lappend load_points $net [centre [$block findInst $instance]]
  }
}
set load_gates {}
foreach gate $eco_gates {
  foreach {pin net} [lindex $gate 3] {
    if {$net in $new_nets} {
      dict lappend load_gates $net [lindex $gate 2]
    }
  }
}

# Spares are chosen from the outputs back to the inputs, so that a gate that
# drives only other new gates is drawn to the spares already taken for them.
set used {}
set spare_of {}
foreach gate [lreverse $eco_gates] {
  lassign $gate name type output pins
  set points {}
  foreach {pin net} $pins {
    if {$net ni $new_nets} {
      lappend points [source_point [$block findNet $net]]
    }
  }
  if {[dict exists $load_points $output]} {
    lappend points {*}[dict get $load_points $output]
  }
  if {[dict exists $load_gates $output]} {
    foreach load [dict get $load_gates $output] {
      lappend points [centre [dict get $spare_of $load]]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set middle [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]

  if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
    error "eco: no free $type left for $name"
  }
  set best ""
  foreach candidate [dict get $free $type] {
    set length [distance [centre $candidate] $middle]
    if {$best eq "" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  dict set spare_of $output $best
  lappend used [list $type [$best getName] $name [ord::dbu_to_microns $best_length]]
}

global_route -start_incremental

# Spares wired. They are dont_touch, which is lifted for the edit and set
# again, so that later repairs leave them as placed.
foreach net $new_nets {
  odb::dbNet_create $block $net
}
set touched $new_nets
foreach gate $eco_gates {
  lassign $gate name type output pins
  set spare [dict get $spare_of $output]
  $spare setDoNotTouch 0
  [$spare findITerm Y] connect [$block findNet $output]
  foreach {pin net} $pins {
    if {$net in $new_nets} {
      set target [$block findNet $net]
    } else {
      set target [nearest_net $net [centre $spare]]
    }
    set iterm [$spare findITerm $pin]
    lappend touched [[$iterm getNet] getName] [$target getName]
    $iterm disconnect
    $iterm connect $target
  }
  $spare setDoNotTouch 1
}

# Base pins onto their new nets
foreach rewire $eco_rewires {
  lassign $rewire instance pin net
  set inst [$block findInst $instance]
  if {$net in $new_nets} {
    set target [$block findNet $net]
  } else {
    set target [nearest_net $net [centre $inst]]
  }
  set iterm [$inst findITerm $pin]
  lappend touched [[$iterm getNet] getName] [$target getName]
  $iterm disconnect
  $iterm connect $target
}
set touched [lsort -unique $touched]

# Routing
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set faults [check_wiring]
if {$faults > 0} {
  error "eco: $faults wiring faults after routing"
}
set drc_clean [expr {[file size $::env(ECO_DRC_REPORT)] == 0}]

# Spares by type and name
note "Spares used: [llength $used]"
set by_type {}
foreach item $used {
  dict incr by_type [lindex $item 0]
}
dict for {type count} $by_type {
  note [format "  %-8s %d" $type $count]
}
foreach item [lsort -index 1 $used] {
  lassign $item type spare name moved
  note [format "  %-28s %-8s %s, %.2f um from the middle of its pins" $spare $type $name $moved]
}

# Rerouted nets: the patch's own, and neighbours that the router moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_print $net]} {
    lappend rerouted $name
  }
}
set moved [lsort [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]]
note "Nets rerouted: [llength $rerouted], of which [llength $touched] joined or left by the patch\
  and [llength $moved] moved by the router"

# Layers of the patch's nets
set lengths {}
set vias {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      if {$via ne "NULL"} {
        dict incr vias [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
}
note "Wires of the patch's nets by layer (um):"
foreach layer [lsort [dict keys $lengths]] {
  note [format "  %-4s %8.1f" $layer [dict get $lengths $layer]]
}
note "Vias of the patch's nets: [lsort -stride 2 -index 0 $vias]"
note "Routing violations: [expr {$drc_clean ? "none" : "see $::env(ECO_DRC_REPORT)"}]"

write_db $::env(ODB_OUT)
write_verilog [file rootname $::env(ODB_OUT)].v

# Timing of the new paths at both corners, on extracted wires: every path
# through a used spare's output or a rewired pin
set spef [file rootname $::env(ODB_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

set through {}
foreach item $used {
  lappend through [get_pins [[$block findInst [lindex $item 1]] getName]/Y]
}
foreach rewire $eco_rewires {
  lassign $rewire instance pin net
  lappend through [get_pins [[$block findInst $instance] getName]/$pin]
}
note "Timing of the paths through [llength $through] new or rewired pins"
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -through $through -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      note [format "  %s %-5s no constrained path" $corner $check]
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    set failing 0
    foreach end $ends {
      if {[get_property $end slack] < 0} {
        incr failing
      }
    }
    note [format "  %s %-5s worst slack %8.1f ps over %d endpoints, %d negative" \
      $corner $check $worst [llength $ends] $failing]
    report_checks -path_delay $delay -through $through -scenes $corner -format full_clock -fields {fanout capacitance slew}
  }
}

note "Base nets taken among equal ones, by the nearest source: [llength $equal_choices]"
foreach choice $equal_choices {
  note "  $choice"
}
note "Nets joined or left by the patch:"
foreach name $touched {
  note "  $name"
}
note "Nets moved by the router:"
foreach name $moved {
  note "  $name"
}
close $report

if {!$drc_clean} {
  error "eco: routing violations are left, see $::env(ECO_DRC_REPORT)"
}
