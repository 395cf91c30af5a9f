# Slack at the top's ports: its hand-off timing model against the flat routed hierarchy

set start [clock seconds]
set side $::env(HANDOFF_SIDE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Worst path of a side through the paths that find_timing_paths gives, or none
proc worst_path {delay args} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {$worst eq "none" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc slack_of {path} {
  expr {$path eq "none" ? "none" : [format %.2f [get_property $path slack]]}
}

# Ports of the top, in the order of its netlist's declarations
proc netlist_ports {netlist} {
  set file [open $netlist]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^module ede_top\s*\(} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} {
    error "no ports of ede_top in $netlist"
  }
  return $ports
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

if {$side eq "flat"} {
  # Every level's routed netlist, with each partition copy's SPEF under its path
  foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
  }
  link_design ede_top
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
      error "unlinked cell [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  source [file join [file dirname [info script]] read_parasitics.tcl]
  read_parasitics $::env(HANDOFF_SPEF) $::env(HANDOFF_PARTITION_SPEFS)

  # The port budgets count from the top's own registers, as in the session
  # that wrote the model, where the partitions are timing models: while the
  # SDC is read, the register list leaves out those inside a partition.
  set ::partition_paths [lmap partition [get_cells -hierarchical -filter {ref_name == ede_group || ref_name == ede_compare}] {
    get_full_name $partition
  }]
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
  foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
  }
  foreach command {::sta::all_registers ::all_registers} {
    interp alias {} $command {}
    rename ${command}_flat $command
  }
  set_propagated_clock [all_clocks]

  # Each port's worst slack, its clock, and the time at the port: the arrival
  # at an input, the required time at an output
  set budgets [open $::env(HANDOFF_BUDGETS).tmp w]
  set pins [open $::env(HANDOFF_PINS).tmp w]
  puts $pins [list session {ede_top ede_top} $mode $corner]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk_core clk_cap}} continue
    set entry [list $name $direction]
    set slacks {}
    foreach delay {max min} {
      set path [worst_path $delay {*}[expr {$direction eq "input" ? "-from" : "-to"}] $port]
      lappend slacks [slack_of $path]
      if {$path eq "none"} {
        lappend entry none none
      } elseif {$direction eq "input"} {
        # The external delay as the budget gives it, ahead of the driving cell
        set arrivals [lmap edge {rise fall} { get_property $port arrival_${delay}_$edge }]
        set arrival [tcl::mathfunc::$delay {*}$arrivals]
        lappend entry [get_name [get_property $path startpoint_clock]] [format %.3f $arrival]
      } else {
        lappend entry [get_name [get_property $path endpoint_clock]] [format %.3f [get_property $path required]]
      }
    }
    puts $budgets $entry
    puts $pins [format "ede_top %s %s %s %s" [list $name] $direction {*}$slacks]
  }
  close $budgets
  close $pins
  file rename -force $::env(HANDOFF_BUDGETS).tmp $::env(HANDOFF_BUDGETS)
} else {
  # The model sees the budgets as plain times at the ports, taken from the
  # flat side, because its wrapper has none of the registers that they count
  # from. An output's slack is the flat required time less the model's arrival.
  # The model in a wrapper that passes every port straight through
  set ports [netlist_ports $::env(HANDOFF_NETLIST)]
  set wrapper [file rootname $::env(HANDOFF_PINS)].v
  set file [open $wrapper w]
  puts $file "module ede_top_parent ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  ede_top u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ede_top_parent

  # Clocks as the block's SDC gives them, with its drivers, loads and its
  # derate on every cell, which the parent also puts on the model
  foreach sdc $::env(HANDOFF_SDC) {
    set file [open $sdc]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_driving_cell|set_load)\M} $line]
          || [regexp {^\s*set_timing_derate -(early|late) [\d.]+\s*$} $line]} {
        eval $line
      }
    }
    close $file
  }
  set_propagated_clock [all_clocks]

  # The flat side's times at the ports: arrivals at inputs, and at outputs a
  # zero output delay, so that the model's arrival is read against the flat
  # required time
  set file [open $::env(HANDOFF_BUDGETS)]
  set budgets [split [string trim [read $file]] \n]
  close $file
  foreach entry $budgets {
    lassign $entry name direction max_clock max_time min_clock min_time
    foreach delay {max min} clock [list $max_clock $min_clock] time [list $max_time $min_time] {
      if {$clock eq "none"} continue
      if {$direction eq "input"} {
        set_input_delay -$delay $time -clock $clock [get_ports $name]
      } else {
        set_output_delay -$delay 0 -clock $clock [get_ports $name]
      }
    }
  }

  set pins [open $::env(HANDOFF_PINS).tmp w]
  puts $pins [list session {ede_top ede_top} $mode $corner]
  foreach entry $budgets {
    lassign $entry name direction max_clock max_time min_clock min_time
    set slacks {}
    foreach delay {max min} clock [list $max_clock $min_clock] time [list $max_time $min_time] {
      if {$clock eq "none"} {
        lappend slacks none
        continue
      }
      set path [worst_path $delay {*}[expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $name]]
      if {$path eq "none" || $direction eq "input"} {
        lappend slacks [slack_of $path]
      } elseif {$delay eq "max"} {
        lappend slacks [format %.2f [expr {$time - [get_property $path arrival]}]]
      } else {
        lappend slacks [format %.2f [expr {[get_property $path arrival] - $time}]]
      }
    }
    puts $pins [format "ede_top %s %s %s %s" [list $name] $direction {*}$slacks]
  }
  close $pins
}

# Full paths of the named ports, for tracing
foreach name [expr {[info exists ::env(HANDOFF_TRACE)] ? $::env(HANDOFF_TRACE) : ""}] {
  set port [get_ports $name]
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    puts "trace $name $delay"
    report_checks -path_delay $delay $through $port -format full_clock_expanded -fields {slew capacitance} -digits 2
  }
}

file rename -force $::env(HANDOFF_PINS).tmp $::env(HANDOFF_PINS)
puts "$side $mode $corner: [expr {[clock seconds] - $start}] s"
