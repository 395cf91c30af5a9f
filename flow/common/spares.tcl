# Spare cells on a finished layout
#
# Each cluster holds one cell of every spare type and sits on a square grid
# over the rows, clear of the blocks and their halos. The fill comes out and
# goes back in around the spares. The cells of the layout stay where they
# are: only the spares are legalised, into the nearest free sites, and only
# their tie nets are routed.
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARE_ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(SPARE_LAYERS) -clock $::env(SPARE_LAYERS)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
remove_fillers

# The mix of a cluster; AND2x2 and OR2x2 come twice, since the terms of
# control logic take them most
set spare_types {
  INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NAND2x2 NOR2x1 NOR2x2 NAND3x1
  AND2x2 AND2x2 AND2x4 OR2x2 OR2x2 OR2x4
  AO21x1 AO21x2 AO22x1 AO22x2 OAI22x1 XOR2x1 XOR2x2 SDFHx1
}
set tie_fanout 16
set tie_master TIELOx1
set library_suffix _ASAP7_75t_R
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set halo [ord::microns_to_dbu $::env(SPARE_HALO)]

proc master_of {name} {
  set master [$::db findMaster $name$::library_suffix]
  if {$master eq "NULL"} {
    error "spares: no cell $name$::library_suffix"
  }
  return $master
}

# Keep-outs: every block and macro with its halo
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_keep_out {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A grid point counts only where a row runs under it
proc on_a_row {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The nearest free point to a grid point, on rings a micron apart out to
# half a pitch, so that a grid point on a block moves to the block's edge
proc free_point {x y} {
  set step [ord::microns_to_dbu 1]
  for {set ring 0} {$ring <= $::pitch / 2} {incr ring $step} {
    foreach {dx dy} [list 0 0 $ring 0 -$ring 0 0 $ring 0 -$ring $ring $ring -$ring $ring $ring -$ring -$ring -$ring] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {![in_keep_out $px $py] && [on_a_row $px $py]} {
        return [list $px $py]
      }
    }
  }
  return {}
}

# Grid points, half a pitch in from the core's corner
set core [$block getCoreArea]
set sites {}
set row_index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set column_index 0
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set point [free_point $x $y]
    if {$point ne {}} {
      lappend sites [list $row_index $column_index {*}$point]
    }
    incr column_index
  }
  incr row_index
}
puts "spares: [llength $sites] clusters at a pitch of $::env(SPARE_PITCH) um"

# Hold every present cell where it is while the spares are legalised
set held {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Clusters: the cells, and tie cells that take their inputs 16 at most
set low [$db findMaster $tie_master$library_suffix]
set spares {}
set ties {}
set tie_nets {}
foreach site $sites {
  lassign $site row column x y
  set prefix spare_${row}_${column}
  set tie_count 0
  set loads $tie_fanout
  set net NULL
  foreach type $spare_types {
    set name ${prefix}_$type
    set copy 1
    while {[$block findInst $name] ne "NULL"} {
      incr copy
      set name ${prefix}_${type}_$copy
    }
    set inst [odb::dbInst_create $block [master_of $type] $name]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
    if {$loads + [llength $inputs] > $tie_fanout} {
      incr tie_count
      set tie [odb::dbInst_create $block $low ${prefix}_tie_$tie_count]
      set net [odb::dbNet_create $block ${prefix}_low_$tie_count]
      [$tie findITerm L] connect $net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend ties $tie
      lappend tie_nets $net
      set loads 0
    }
    foreach iterm $inputs {
      $iterm connect $net
    }
    incr loads [llength $inputs]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}

detailed_placement -use_diamond_legalizer
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Supplies of the new cells, then their tie nets
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(SPARE_DRC_REPORT) -verbose 1
set_dont_touch $spares
set_dont_touch $ties
foreach net $tie_nets {
  $net setDoNotTouch 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The spare list: name, type and place of every cell, for the ECO and the checks
set report [open $::env(SPARE_LIST) w]
puts $report "name,type,x_um,y_um"
foreach inst $spares {
  lassign [$inst getLocation] x y
  set type [string map [list $library_suffix ""] [[$inst getMaster] getName]]
  puts $report "[$inst getName],$type,[ord::dbu_to_microns $x],[ord::dbu_to_microns $y]"
}
close $report
puts "spares: [llength $spares] cells placed"

write_db $::env(SPARE_ODB_OUT)
