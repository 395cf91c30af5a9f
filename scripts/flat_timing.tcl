# Flat timing of the top with its partitions' routed netlists, one corner and mode

set start [clock seconds]
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set failures {}

# The number in the report line that matches; anything else stops the session
proc parse {pattern text} {
  foreach line [split $text \n] {
    if {[regexp $pattern $line -> value] && [string is double -strict $value]} {
      return $value
    }
  }
  error "unparsed report: [string trim $text]"
}

# Worst slack of the paths that find_timing_paths gives, or none
proc worst {side args} {
  set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  format %.2f [tcl::mathfunc::min {*}$slacks]
}

# Libraries of the corner
foreach lib $::env(STA_LIBS_$corner) {
  read_liberty $lib
}

# Netlists. A cell that no library or netlist defines stays an empty box.
foreach netlist $::env(STA_NETLISTS) {
  read_verilog $netlist
}
link_design ede_top
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    puts "unlinked: [get_full_name $cell] ([get_property $cell ref_name])"
    incr unlinked
  }
}
if {$unlinked} {
  error "$unlinked unlinked cells"
}

# Parasitics of the top and of each partition copy, under its own path
source [file join [file dirname [info script]] read_parasitics.tcl]
set annotated [read_parasitics $::env(STA_TOP_SPEF) $::env(STA_PARTITION_SPEFS)]
set partitions [get_cells -hierarchical -filter {ref_name == ede_group || ref_name == ede_compare}]
foreach partition $partitions {
  if {[get_full_name $partition] ni $annotated} {
    lappend failures "no SPEF for [get_full_name $partition]"
  }
}

# Constraints of the mode, with the clock tree built. The port budgets count
# from the mean clock arrival of the top's own registers, as in the top's
# sign-off, where the partitions are timing models: while the SDC is read,
# the register list leaves out every register inside a partition copy.
set ::partition_paths [lmap partition $partitions { get_full_name $partition }]
proc top_registers {command args} {
  lmap object [$command {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach path $::partition_paths {
      if {[string first "$path/" $name] == 0} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    set object
  }
}
foreach command {::sta::all_registers ::all_registers} {
  rename $command ${command}_flat
  interp alias {} $command {} top_registers ${command}_flat
}
set ::clock_tree_built 1
foreach sdc $::env(STA_SDC) {
  read_sdc $sdc
}
foreach command {::sta::all_registers ::all_registers} {
  interp alias {} $command {}
  rename ${command}_flat $command
}
set written [file rootname $::env(STA_ROW)].sdc
write_sdc $written
set references {}
foreach line [split [read [set file [open $written]]] \n] {
  if {[regexp -- {-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $file
dict for {clock pin} $references {
  puts "port budget reference of $clock: $pin"
}
set_propagated_clock [all_clocks]

# Drivers without parasitics. Outputs that drive nothing (unused half-adder
# carries and SRAM read bits) have no net in the SPEF and are only counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
puts $text
set listed [parse {^Found (\d+) unannotated drivers} $text]
set unannotated 0
set dangling 0
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    } else {
      incr dangling
    }
  }
}
if {$unannotated + $dangling != $listed} {
  error "unparsed report: $listed unannotated drivers, [expr {$unannotated + $dangling}] listed"
}
incr unannotated [parse {^Found (\d+) partially unannotated drivers} $text]
if {$unannotated} {
  lappend failures "$unannotated unannotated nets"
}

# Endpoints without a check and register clock pins without a clock
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
puts $text
# A spare flop's clock pin is tied, so it is left out and counted apart.
set unconstrained 0
set spare_pins 0
set listed 0
set announced 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
    incr announced $count
  } elseif {[regexp {^Warning} $line]} {
    error "unparsed report: $line"
  } elseif {[regexp {^  (\S+)$} $line -> pin]} {
    incr listed
    if {[regexp {(^|/)spare_\d+_\d+_SDFH[^/]*/CLK$} $pin]} {
      incr spare_pins
    } else {
      incr unconstrained
    }
  }
}
if {$listed != $announced} {
  error "unparsed report: $announced pins announced, $listed listed"
}
puts "spare flops' clock pins left out: $spare_pins"
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# Setup and hold over the whole design
foreach side {max min} check {setup hold} {
  with_output_to_variable text {report_worst_slack -$side -digits 2}
  set worst($check) [parse "^worst slack $side (\\S+)\$" $text]
  with_output_to_variable text {report_tns -$side -digits 2}
  set total($check) [parse "^tns $side (\\S+)\$" $text]
  if {$worst($check) < 0} {
    lappend failures "$check slack $worst($check)"
  }
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -fields {slew capacitance} -digits 2

# Paths across partition pins, into and out of each copy, and paths that
# end inside it
set endpoints [all_registers -data_pins]
set crossing(setup) {}
set crossing(hold) {}
foreach partition $partitions {
  set name [get_full_name $partition]
  set inside {}
  foreach pin $endpoints {
    if {[string first $name/ [get_full_name $pin]] == 0} {
      lappend inside $pin
    }
  }
  foreach side {max min} check {setup hold} {
    foreach direction {input output} {
      set pins [get_pins -of_objects $partition -filter "direction == $direction"]
      set slack [worst $side -through $pins]
      if {$slack eq "none"} {
        lappend failures "no $check path through the ${direction}s of $name"
      } else {
        lappend crossing($check) $slack
      }
      puts "partition $name $check through ${direction}s: $slack"
    }
    puts "partition $name $check at endpoints inside: [worst $side -to $inside]"
  }
  report_checks -path_delay min -through [get_pins -of_objects $partition -filter "direction == input"] -digits 2
}

# One summary row: slacks in ps, then the counts and the run time
foreach check {setup hold} {
  set across($check) none
  if {[llength $crossing($check)]} {
    set across($check) [format %.2f [tcl::mathfunc::min {*}$crossing($check)]]
  }
}
set status [expr {[llength $failures] ? "FAIL" : "PASS"}]
set row [format "%-6s %-6s %9s %11s %9s %11s %9s %9s %5s %5s %5s %5s %5s  %s" $mode $corner \
  $worst(setup) $total(setup) $worst(hold) $total(hold) $across(setup) $across(hold) \
  $unannotated $dangling $unlinked $unconstrained [expr {[clock seconds] - $start}] $status]
set out [open $::env(STA_ROW) w]
puts $out $row
close $out
puts $row
foreach failure $failures {
  puts "failed: $failure"
}
exit [expr {$status eq "PASS" ? 0 : 1}]
