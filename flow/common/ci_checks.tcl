# Landing checks on a placed partition: constraints, macros and supplies
set failures 0
proc fail {message} {
  puts "ci_checks: $message"
  incr ::failures
}

read_db $::env(CI_ODB)
foreach lib $::env(CI_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Constraints that match nothing
# The flow reads the SDC as written in its first stage only, and later stages
# take the copy that write_sdc makes, which has dropped such lines silently.
# So the flow's own logs are read, and this mode's SDC is read again here.
set unmatched {\[WARNING STA-[0-9]+\] .*(not found|does nothing)}
foreach log $::env(CI_LOGS) {
  set channel [open $log]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp $unmatched $line]} {
      fail "[file tail $log]:$number: $line"
    }
  }
  close $channel
}

utl::teeStringBegin
read_sdc $::env(CI_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp $unmatched $line]} {
    fail "[file tail $::env(CI_SDC)]: $line"
  }
}

# Unconstrained endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
  fail "unconstrained endpoints under [file tail $::env(CI_SDC)], listed above"
}

# Macros: placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIXED FIRM LOCKED}} {
    fail "macro $name is $status"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies outside the core"
  }
  foreach {x y} [$inst getLocation] {}
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name at ($x $y) is off the manufacturing grid of $grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supply pins of every instance on a supply net of their own kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more supply pins unconnected"
}

puts "ci_checks: [llength $macros] macros, [llength [$block getInsts]] instances, $failures failures"
if {$failures > 0} {
  exit 1
}
