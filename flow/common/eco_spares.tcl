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

# Margins in ps: setup of the new paths at both corners, their hold at FF
# and at SS, and how far the whole design's setup at SS and hold at FF may
# fall below the base
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set setup_margin [setting ECO_SETUP_MARGIN 40]
set hold_margin [setting ECO_HOLD_MARGIN 12]
set hold_margin_ss [setting ECO_HOLD_MARGIN_SS 5]
set design_drop [setting ECO_DESIGN_DROP 3]

proc margin {corner check} {
  if {$check eq "setup"} {
    return $::setup_margin
  }
  return [expr {$corner eq "ff" ? $::hold_margin : $::hold_margin_ss}]
}

# Timing on extracted wires, read again after every edit
proc read_wires {} {
  set spef [file rootname $::env(ODB_OUT)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Whole design at both corners: worst and total negative slack over every
# endpoint, and the pins over a slew, capacitance or fanout limit of the
# libraries or constraints, listed in a file of each corner
proc design_summary {} {
  set summary {}
  foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
      dict set summary "$corner $check" [list [worst_slack -$delay -scene $corner] \
        [total_negative_slack -$delay -scene $corner]]
    }
    set file [file rootname $::env(ECO_REPORT)]_limits_$corner.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $file
    set counts {slew 0 capacitance 0 fanout 0}
    set kind ""
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
        continue
      }
      if {$kind ne "" && [string match *VIOLATED* $line]} {
        dict incr counts $kind
      }
    }
    close $handle
    dict set summary "$corner limits" $counts
  }
  dict set summary all [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  return $summary
}

# The base, timed as the result will be
read_wires
set design_base [design_summary]
set design_rounds {}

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
set tie_of {}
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
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set driving 1
      }
      continue
    }
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      incr tied
      dict set tie_of [$inst getName] [[$iterm getMTerm] getName] [$net getName]
    }
  }
  # A spare with tied inputs and a used output is a constant
  if {$inputs > 0 && $tied == $inputs && !$driving} {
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

# Nearest free spare of a type, and its distance
proc nearest_spare {type point} {
  if {![dict exists $::free $type]} {
    return ""
  }
  set best ""
  foreach candidate [dict get $::free $type] {
    set length [distance [centre $candidate] $point]
    if {$best eq "" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list $best $best_length]
}

proc take_spare {type spare} {
  dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] $spare]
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

# Of the base nets that carry the same value, the one with a pin nearest to
# the given point, since that is where its new branch of wire would start.
# A register output and the repair buffer behind it carry the same value,
# and the buffer's net mostly runs nearer to the loads.
proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set length [distance [centre [$iterm getInst]] $point]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set length [distance [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $point]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

proc nearest_net {name point} {
  set names [list $name]
  if {[dict exists $::eco_alternatives $name]} {
    set names [dict get $::eco_alternatives $name]
  }
  set best ""
  foreach candidate $names {
    set net [$::block findNet $candidate]
    set length [net_distance $net $point]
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
set middle_of {}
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

  set choice [nearest_spare $type $middle]
  if {$choice eq ""} {
    error "eco: no free $type left for $name"
  }
  lassign $choice best best_length
  take_spare $type $best
  dict set spare_of $output $best
  dict set middle_of $output $middle
  lappend used [list $type [$best getName] $name [ord::dbu_to_microns $best_length]]
}

# A pin onto another net, both nets noted for the report. The spares' tie
# nets are dont_touch, which is lifted for the edit alone.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if {$net ne "NULL"} {
    lappend ::touched [$net getName]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
  }
}

# End of an incremental session: global and detailed route of the touched
# nets, then the wiring check. Returns 1 when the router left no violation.
proc route_edits {} {
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  set faults [check_wiring]
  if {$faults > 0} {
    error "eco: $faults wiring faults after routing"
  }
  return [expr {[file size $::env(ECO_DRC_REPORT)] == 0}]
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
    move_pin [$spare findITerm $pin] $target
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
  move_pin [$inst findITerm $pin] $target
}

set drc_clean [route_edits]

# Pins of the new paths: outputs of the used spares and repair buffers, and
# the rewired base pins
proc new_pins {} {
  set pins {}
  dict for {output spare} $::spare_of {
    lappend pins [get_pins [$spare getName]/Y]
  }
  foreach buffer $::repair_buffers {
    lappend pins [get_pins [lindex $buffer 0]/Y]
  }
  foreach rewire $::eco_rewires {
    lassign $rewire instance pin net
    lappend pins [get_pins [[$::block findInst $instance] getName]/$pin]
  }
  return $pins
}

# Worst path to each endpoint of the new paths, worst first
proc new_path_ends {corner delay} {
  return [find_timing_paths -path_delay $delay -through [new_pins] -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

# For each corner and check: worst slack, endpoint count and the endpoints
# under the margin
proc timing_summary {} {
  set summary {}
  foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
      set ends [new_path_ends $corner $delay]
      set margin [margin $corner $check]
      set worst ""
      if {[llength $ends] > 0} {
        set worst [get_property [lindex $ends 0] slack]
      }
      set short {}
      foreach end $ends {
        if {[get_property $end slack] < $margin} {
          lappend short [get_full_name [get_property $end endpoint]]
        }
      }
      dict set summary "$corner $check" [list $worst [llength $ends] $short]
    }
  }
  return $summary
}

proc short_count {summary check} {
  set count 0
  foreach corner {ss ff} {
    incr count [llength [lindex [dict get $summary "$corner $check"] 2]]
  }
  return $count
}

proc endpoint_slack {pin corner delay} {
  set ends [find_timing_paths -path_delay $delay -to $pin -scenes $corner]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set repair_buffers {}
read_wires
set timing_before [timing_summary]
lappend design_rounds routed [design_summary]

# Setup repair: a patch gate on a path under the setup margin moves to a free
# spare of its function that is nearer to the middle of its pins, or stronger
# and no farther. One pass only, since the spares are few.
set moves {}
set gate_of_spare {}
dict for {output spare} $spare_of {
  dict set gate_of_spare [$spare getName] $output
}
set slow_gates {}
foreach corner {ss ff} {
  foreach end [new_path_ends $corner max] {
    if {[get_property $end slack] >= $setup_margin} {
      break
    }
    foreach point [get_property $end points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      if {[dict exists $gate_of_spare [$inst getName]]} {
        lappend slow_gates [dict get $gate_of_spare [$inst getName]]
      }
    }
  }
}
set slow_gates [lsort -unique $slow_gates]

foreach output $slow_gates {
  set spare [dict get $spare_of $output]
  set middle [dict get $middle_of $output]
  set type [string range [[$spare getMaster] getName] 0 end-[string length $eco_library_suffix]]
  regexp {^(.*)x([0-9]+)$} $type -> function drive
  set length [distance [centre $spare] $middle]
  set best ""
  dict for {other cells} $free {
    if {![regexp {^(.*)x([0-9]+)$} $other -> other_function other_drive] ||
        $other_function ne $function || $other_drive < $drive} {
      continue
    }
    foreach candidate $cells {
      set candidate_length [distance [centre $candidate] $middle]
      if {$candidate_length > $length || ($candidate_length == $length && $other_drive == $drive)} {
        continue
      }
      if {$best eq "" || $candidate_length < $best_length ||
          ($candidate_length == $best_length && $other_drive > $best_drive)} {
        set best $candidate
        set best_type $other
        set best_length $candidate_length
        set best_drive $other_drive
      }
    }
  }
  if {$best ne ""} {
    take_spare $best_type $best
    dict lappend free $type $spare
    lappend moves [list $output $spare $best $best_type $best_length]
  }
}

if {[llength $moves] > 0} {
  global_route -start_incremental
  foreach move $moves {
    lassign $move output spare best best_type best_length
    $spare setDoNotTouch 0
    $best setDoNotTouch 0
    move_pin [$best findITerm Y] [$block findNet $output]
    move_pin [$spare findITerm Y] NULL
    dict for {pin tie} [dict get $tie_of [$spare getName]] {
      set iterm [$spare findITerm $pin]
      if {[[$iterm getNet] getName] eq $tie} {
        continue
      }
      move_pin [$best findITerm $pin] [$iterm getNet]
      move_pin $iterm [$block findNet $tie]
    }
    $spare setDoNotTouch 1
    $best setDoNotTouch 1
    dict set spare_of $output $best
    set used [lmap item $used {
      expr {[lindex $item 1] eq [$spare getName] ?
        [list $best_type [$best getName] [lindex $item 2] [ord::dbu_to_microns $best_length]] : $item}
    }]
  }
  set drc_clean [expr {[route_edits] && $drc_clean}]
  read_wires
  lappend design_rounds "setup repair" [design_summary]
}
set timing_moved [timing_summary]

# Hold repair: a free BUFx2, else BUFx4, nearest to the register goes in
# front of its data pin, for every endpoint under the hold margin at either
# corner. Both sizes sit in every cluster, within 5 um of each other, so a
# BUFx4 is taken only where its cluster is nearer than any with a BUFx2 left.
# Endpoints whose setup is already under its margin are left alone, and the
# whole step is skipped while setup is short, since buffers only add delay.
# A buffer brings the register's base paths under the margin too, so a later
# round can add a second buffer in front of the first.
set hold_rounds 3
set skipped {}
set hold_nets 0
set cluster_size [ord::microns_to_dbu 5]
for {set round 1} {$round <= $hold_rounds && $drc_clean && [short_count $timing_moved setup] == 0} {incr round} {
  set short {}
  foreach corner {ss ff} {
    foreach end [new_path_ends $corner min] {
      set slack [get_property $end slack]
      if {$slack >= [margin $corner hold]} {
        break
      }
      set name [get_full_name [get_property $end endpoint]]
      if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
        dict set short $name [list [get_property $end endpoint] $slack]
      }
    }
  }

  set plan {}
  foreach {name item} [lsort -real -stride 2 -index {1 1} $short] {
    lassign $item pin slack
    if {[dict exists $skipped $name]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      dict set skipped $name "an output port"
      continue
    }
    set setup [endpoint_slack $pin ss max]
    if {$setup ne "" && $setup < $setup_margin} {
      dict set skipped $name [format "setup at SS already %.1f ps" $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set point [centre [$iterm getInst]]
    set small [nearest_spare BUFx2 $point]
    set large [nearest_spare BUFx4 $point]
    if {$small eq "" && $large eq ""} {
      dict set skipped $name "no free buffer"
      continue
    }
    if {$large eq "" || ($small ne "" && [lindex $small 1] <= [lindex $large 1] + $cluster_size)} {
      set type BUFx2
      set spare [lindex $small 0]
    } else {
      set type BUFx4
      set spare [lindex $large 0]
    }
    take_spare $type $spare
    lappend plan [list $iterm $spare $type $name $pin $slack]
  }
  if {[llength $plan] == 0} {
    break
  }

  global_route -start_incremental
  foreach item $plan {
    lassign $item iterm spare type name pin slack
    set net [odb::dbNet_create $block eco_hold_net_[incr hold_nets]]
    $spare setDoNotTouch 0
    move_pin [$spare findITerm A] [$iterm getNet]
    move_pin [$spare findITerm Y] $net
    move_pin $iterm $net
    $spare setDoNotTouch 1
    lappend repair_buffers [list [$spare getName] $type $name $pin $slack $round]
  }
  set drc_clean [expr {[route_edits] && $drc_clean}]
  read_wires
  lappend design_rounds "hold round $round" [design_summary]

  # A buffer whose endpoint ends under the setup margin, mostly one from a
  # far cluster, comes out again and the endpoint is not tried again. Every
  # buffered endpoint is checked, since a later round's wires can shift an
  # earlier one by a few ps.
  set last {}
  foreach buffer $repair_buffers {
    dict set last [lindex $buffer 2] $buffer
  }
  set undo {}
  dict for {name buffer} $last {
    set pin [lindex $buffer 3]
    foreach corner {ss ff} {
      set setup [endpoint_slack $pin $corner max]
      if {$setup ne "" && $setup < $setup_margin} {
        lappend undo $buffer
        dict set skipped $name [format "[lindex $buffer 0] took setup at %s to %.1f ps" \
          [string toupper $corner] $setup]
        break
      }
    }
  }
  if {[llength $undo] == 0} {
    continue
  }
  global_route -start_incremental
  foreach buffer $undo {
    lassign $buffer spare_name type name pin
    set spare [$block findInst $spare_name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    $spare setDoNotTouch 0
    move_pin $iterm [[$spare findITerm A] getNet]
    move_pin [$spare findITerm A] [$block findNet [dict get $tie_of $spare_name A]]
    move_pin [$spare findITerm Y] NULL
    $spare setDoNotTouch 1
    odb::dbNet_destroy $net
    dict lappend free $type $spare
    set repair_buffers [lsearch -all -inline -not -index 0 -exact $repair_buffers $spare_name]
  }
  set drc_clean [expr {[route_edits] && $drc_clean}]
  read_wires
  lappend design_rounds "hold round $round, undone" [design_summary]
}
set timing_after [timing_summary]
set touched [lsort -unique [lmap name $touched {
  expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
}]]

write_db $::env(ODB_OUT)
write_verilog [file rootname $::env(ODB_OUT)].v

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
note "Nets rerouted: [llength $rerouted], of which [expr {[llength $rerouted] - [llength $moved]}]\
  joined or left by the patch and [llength $moved] moved by the router"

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

# Slacks before and after repair
proc summary_line {summary key} {
  lassign [dict get $summary $key] worst count short
  if {$worst eq ""} {
    return [format "%8s %4s %5s" - - -]
  }
  return [format "%8.1f %4d %5d" $worst $count [llength $short]]
}
note "Timing of the paths through [llength [new_pins]] new or rewired pins and repair buffers, margins\
  setup $setup_margin ps, hold $hold_margin ps at FF and $hold_margin_ss ps at SS"
note "                     routed                 setup repair            hold repair"
note "               worst ends under        worst ends under        worst ends under"
foreach key {{ss setup} {ss hold} {ff setup} {ff hold}} {
  note [format "  %-10s %s    %s    %s" $key [summary_line $timing_before $key] \
    [summary_line $timing_moved $key] [summary_line $timing_after $key]]
}

# Whole design against the base
proc design_cells {summary corner} {
  set cells {}
  foreach check {setup hold} {
    lassign [dict get $summary "$corner $check"] worst total
    lappend cells [format "%7.1f %7.1f" $worst $total]
  }
  lappend cells [join [dict values [dict get $summary "$corner limits"]] /]
  return $cells
}
note "Whole design, every endpoint: worst slack and total negative slack (ps), and pins over\
  their slew/capacitance/fanout limit; setup at SS and hold at FF may fall $design_drop ps below the base"
note "                           SS setup        SS hold  SS limits         FF setup        FF hold  FF limits"
foreach {stage summary} [list base $design_base {*}$design_rounds] {
  note [format "  %-22s %s %s %-9s  %s %s %s" $stage {*}[design_cells $summary ss] {*}[design_cells $summary ff]]
}
set design_final [lindex $design_rounds end]
set design_faults {}
foreach key {{ss setup} {ss hold} {ff setup} {ff hold}} {
  set worst [lindex [dict get $design_final $key] 0]
  if {$worst < 0} {
    lappend design_faults [format "%s worst slack %.1f ps" $key $worst]
  }
}
foreach key {{ss setup} {ff hold}} {
  set before [lindex [dict get $design_base $key] 0]
  set after [lindex [dict get $design_final $key] 0]
  if {$after < $before - $design_drop} {
    lappend design_faults [format "%s worst slack fell from %.1f to %.1f ps" $key $before $after]
  }
}
foreach corner {ss ff} {
  dict for {kind count} [dict get $design_final "$corner limits"] {
    if {$count > 0} {
      lappend design_faults "$count pins over their $kind limit at [string toupper $corner]\
        ([file rootname $::env(ECO_REPORT)]_limits_$corner.rpt)"
    }
  }
}
if {[lsearch -exact -not [dict get $design_final all] 0] >= 0} {
  lappend design_faults "slew, capacitance and fanout violations: [dict get $design_final all]"
}
foreach fault $design_faults {
  note "  whole design: $fault"
}

note "Setup repair, gates moved: [llength $moves]"
foreach move $moves {
  lassign $move output spare best best_type best_length
  note [format "  %s from %s to %s, %.2f um from the middle of its pins" \
    $output [$spare getName] [$best getName] [ord::dbu_to_microns $best_length]]
}

note "Hold repair, buffers: [llength $repair_buffers]"
if {[llength $repair_buffers] > 0} {
  note "  spare                round  hold before  hold after SS/FF  setup after SS  endpoint"
}
foreach buffer $repair_buffers {
  lassign $buffer spare type name pin slack round
  note [format "  %-20s %5d %10.1f %8.1f /%7.1f %14.1f  %s" $spare $round $slack \
    [endpoint_slack $pin ss min] [endpoint_slack $pin ff min] [endpoint_slack $pin ss max] $name]
}
dict for {name reason} $skipped {
  note "  no buffer for $name: $reason"
}

foreach corner {ss ff} {
  foreach delay {max min} {
    report_checks -path_delay $delay -through [new_pins] -scenes $corner -format full_clock \
      -fields {fanout capacitance slew}
  }
}

note "Base nets taken among equal ones, by the nearest pin: [llength $equal_choices]"
foreach choice $equal_choices {
  note "  $choice"
}
note "Nets joined or left by the patch and its repair:"
foreach name $touched {
  note "  $name"
}
note "Nets moved by the router:"
foreach name $moved {
  note "  $name"
}

# Endpoints still under a margin
set failing {}
dict for {key item} $timing_after {
  foreach name [lindex $item 2] {
    lappend failing "$name ($key)"
  }
}
if {[llength $failing] > 0} {
  note "Endpoints under their margin after repair: [llength $failing]"
  foreach name $failing {
    note "  $name"
  }
}
close $report

set errors {}
if {!$drc_clean} {
  lappend errors "routing violations are left, see $::env(ECO_DRC_REPORT)"
}
if {[llength $design_faults] > 0} {
  lappend errors "whole design: [join $design_faults {, }]"
}
if {[llength $failing] > 0} {
  set shown [lrange $failing 0 9]
  if {[llength $failing] > 10} {
    lappend shown "and [expr {[llength $failing] - 10}] more in $::env(ECO_REPORT)"
  }
  lappend errors "[llength $failing] endpoints under their margin after repair: [join $shown {, }]"
}
if {[llength $errors] > 0} {
  error "eco: [join $errors {; }]"
}
