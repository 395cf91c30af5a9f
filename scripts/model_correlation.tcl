# Slack at the partition pins through the timing models against the flat netlists

set start [clock seconds]
set view $::env(CORRELATION_VIEW)

# Slack in ps, or none, of the worst path through a pin
proc worst {side pin} {
  set slacks [lmap path [find_timing_paths -path_delay $side -through $pin -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  format %.2f [tcl::mathfunc::min {*}$slacks]
}

# Bus index off a pin name: mis0_data[5] is in group mis0_data
proc port_group {pin} {
  regsub {\[\d+\]$} $pin {} group
  return $group
}

# Lines of a table, less blank lines and comments
proc table_rows {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set file [open $path]
  set rows {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} continue
    lappend rows $line
  }
  close $file
  return $rows
}

if {$view eq "compare"} {
  # Comparison of the sessions' pin tables, run with tclsh or the timer. Each
  # session is LABEL MODEL_PINS FLAT_PINS.
  set limit $::env(CORRELATION_LIMIT)
  set known {}
  set file [open $::env(CORRELATION_KNOWN)]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} continue
    set fields [split $line ,]
    if {[llength $fields] < 5} {
      error "$::env(CORRELATION_KNOWN):$number: want cell,port group,check,corners,reason"
    }
    lassign [lmap field [lrange $fields 0 3] { string trim $field }] cell group check corners
    set reason [string trim [join [lrange $fields 4 end] ,] " \""]
    if {$cell eq "cell"} continue
    if {$check ni {setup hold *} || $reason eq ""} {
      error "$::env(CORRELATION_KNOWN):$number: check must be setup, hold or *, and the reason given"
    }
    lappend known [list $number $cell $group $check $corners $reason]
  }
  close $file
  set used {}

  set report [open $::env(CORRELATION_REPORT) w]
  set format "%-8s %-6s %-6s %-22s %-18s %-5s %9s %9s %9s %9s  %-28s %s"
  puts $report "Slack at the partition pins: timing models against the flat netlists, in ps"
  puts $report "difference: model less flat, of the group's worst slack; pin: largest difference at one pin"
  puts $report ""
  puts $report [format $format session mode corner instance "port group" check model flat difference "pin diff" "at pin" verdict]
  set failures 0
  set compared 0
  foreach {label model_file flat_file} $::env(CORRELATION_SESSIONS) {
    foreach {side path} [list model $model_file flat $flat_file] {
      set rows [table_rows $path]
      set header [lindex $rows 0]
      if {[lindex $header 0] ne "session"} {
        error "$path has no session line"
      }
      lassign $header - session_cells($side) session_mode($side) session_corner($side)
      set slacks($side) {}
      foreach row [lrange $rows 1 end] {
        if {[llength $row] != 5} {
          error "$path: unparsed line: $row"
        }
        lassign $row instance pin direction setup hold
        dict set slacks($side) $instance/$pin [list $instance $pin $setup $hold]
      }
    }
    if {$session_mode(model) ne $session_mode(flat) || $session_corner(model) ne $session_corner(flat)
        || $session_cells(model) ne $session_cells(flat)} {
      error "$label: the model and flat tables are of different sessions"
    }
    set mode $session_mode(model)
    set corner $session_corner(model)
    set missing [lmap key [dict keys $slacks(model)] { if {[dict exists $slacks(flat) $key]} continue; set key }]
    lappend missing {*}[lmap key [dict keys $slacks(flat)] { if {[dict exists $slacks(model) $key]} continue; set key }]
    if {[llength $missing]} {
      error "$label: pins in one view only: [lrange $missing 0 9]"
    }
    if {![dict size $slacks(model)]} {
      error "$label: no partition pins"
    }

    # Worst slack of each group and the largest difference at one pin
    set groups {}
    dict for {key values} $slacks(model) {
      lassign $values instance pin
      set cell [dict get $session_cells(model) $instance]
      dict lappend groups [list $cell $instance [port_group $pin]] $key
    }
    foreach group [lsort -index 1 [lsort -index 2 [dict keys $groups]]] {
      lassign $group cell instance name
      foreach check {setup hold} index {2 3} {
        set worst(model) none
        set worst(flat) none
        set largest none
        set largest_pin -
        set one_sided 0
        foreach key [dict get $groups $group] {
          set slack(model) [lindex [dict get $slacks(model) $key] $index]
          set slack(flat) [lindex [dict get $slacks(flat) $key] $index]
          foreach side {model flat} {
            if {$slack($side) ne "none" && ($worst($side) eq "none" || $slack($side) < $worst($side))} {
              set worst($side) $slack($side)
            }
          }
          if {($slack(model) eq "none") != ($slack(flat) eq "none")} {
            set one_sided 1
            set largest_pin [lindex [dict get $slacks(model) $key] 1]
          } elseif {$slack(model) ne "none" && !$one_sided} {
            set gap [expr {$slack(model) - $slack(flat)}]
            if {$largest eq "none" || abs($gap) > abs($largest)} {
              set largest [format %.2f $gap]
              set largest_pin [lindex [dict get $slacks(model) $key] 1]
            }
          }
        }
        if {$worst(model) eq "none" && $worst(flat) eq "none"} continue
        incr compared
        set difference none
        if {$worst(model) ne "none" && $worst(flat) ne "none"} {
          set difference [format %.2f [expr {$worst(model) - $worst(flat)}]]
        }
        set verdict ok
        if {$one_sided || $difference eq "none" || abs($difference) > $limit} {
          set verdict FAIL
          foreach entry $known {
            lassign $entry number known_cell known_group known_check known_corners
            if {![string match $known_cell $cell] || ![string match $known_group $name]} continue
            if {![string match $known_check $check]} continue
            if {$known_corners ne "*" && $corner ni $known_corners} continue
            set verdict "known, line $number"
            dict set used $number 1
            break
          }
        }
        if {$verdict eq "FAIL"} {
          incr failures
        }
        if {$one_sided} {
          set largest "one view"
        }
        puts $report [format $format $label $mode $corner $instance $name $check $worst(model) $worst(flat) \
          $difference $largest $largest_pin $verdict]
      }
    }
  }

  # Every listed group must still differ somewhere, or its line goes.
  foreach entry $known {
    set number [lindex $entry 0]
    if {![dict exists $used $number]} {
      puts $report "unused: $::env(CORRELATION_KNOWN) line $number ([join [lrange $entry 1 4] ,]) matches no group over the limit"
      incr failures
    }
  }
  puts $report ""
  puts $report "$compared groups and checks compared, limit $limit ps, $failures failed"
  close $report
  set file [open $::env(CORRELATION_REPORT)]
  puts -nonewline [read $file]
  close $file
  exit [expr {$failures || !$compared ? 1 : 0}]
}

# Libraries of the corner, with the partitions' models in the model view
foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}

# Netlists. A cell that no library or netlist defines stays an empty box.
foreach netlist $::env(CORRELATION_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CORRELATION_DESIGN)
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

# Partition copies: leaf cells of the models, or hierarchical instances
set cells $::env(CORRELATION_CELLS)
set partitions [lmap partition [get_cells -hierarchical *] {
  if {[get_property $partition ref_name] ni $cells} continue
  if {[get_property $partition is_hierarchical] != ($view eq "flat")} continue
  set partition
}]
if {![llength $partitions]} {
  error "no instance of $cells in the $view view"
}
set ::partition_paths [lmap partition $partitions { get_full_name $partition }]

# Parasitics of the top, and in the flat view of each copy under its own path
source [file join [file dirname [info script]] read_parasitics.tcl]
set partition_spefs {}
if {$view eq "flat"} {
  set partition_spefs $::env(CORRELATION_PARTITION_SPEFS)
}
set annotated [read_parasitics $::env(CORRELATION_TOP_SPEF) $partition_spefs]
if {$view eq "flat"} {
  foreach path $::partition_paths {
    if {$path ni $annotated} {
      error "no SPEF for $path"
    }
  }
}

# Constraints of the mode, with the clock tree built. The flat view reads
# the constraints exactly as the model view's session wrote them, so that the
# port budgets count from the same reference registers: picked again at the
# mean clock arrival, which the partitions' clock pins move by fractions of a
# picosecond, they can land on another register with another clock
# reconvergence credit (15 ps at the base top's SS corner in run R33).
set ::clock_tree_built 1
if {$view eq "flat"} {
  read_sdc $::env(CORRELATION_MODEL_SDC)
} else {
  foreach sdc $::env(CORRELATION_SDC) {
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]
write_sdc [file rootname $::env(CORRELATION_PINS)].sdc

# Full paths of the named pins, for tracing
set traced {}
if {[info exists ::env(CORRELATION_TRACE)]} {
  set traced $::env(CORRELATION_TRACE)
}
foreach name $traced {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "no pin $name"
  }
  foreach side {max min} {
    puts "trace $name $side"
    report_checks -path_delay $side -through $pin -format full_clock_expanded \
      -fields {slew capacitance input_pins} -digits 2
  }
}

# Worst setup and hold slack through every signal pin of every copy
set out [open $::env(CORRELATION_PINS).tmp w]
set instances [join [lmap partition $partitions {
  list [get_full_name $partition] [get_property $partition ref_name]
}]]
puts $out [list session $instances $::env(CORRELATION_MODE) $::env(CORRELATION_CORNER)]
set count 0
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach pin [get_pins -of_objects $partition] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set name [get_property $pin lib_pin_name]
    if {[llength [get_property $pin clocks]]} {
      puts $out [format "%s %s clock none none" [list $instance] [list $name]]
      continue
    }
    puts $out [format "%s %s %s %s %s" [list $instance] [list $name] $direction [worst max $pin] [worst min $pin]]
    incr count
  }
}
close $out
file rename -force $::env(CORRELATION_PINS).tmp $::env(CORRELATION_PINS)
puts "$view $::env(CORRELATION_MODE) $::env(CORRELATION_CORNER): $count pins in [expr {[clock seconds] - $start}] s"
