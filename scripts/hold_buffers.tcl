# Hold buffers of one top-level database, each with the path class that it pads

# Libraries first where the session also times the paths
set timed [info exists ::env(HOLD_SDC)]
if {$timed} {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Hold buffers carry the names that the repair gives them (hold<n>), or the
# name of the post-tree hook's padding at partition inputs.
proc is_hold_buffer {name} {
  regexp {^(hold|partition_input_hold)[0-9]*$} $name
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_partition {inst} {
  expr {[master_of $inst] in {ede_group ede_compare}}
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)[^_]*_ASAP7} [master_of $inst]
}

proc is_sequential {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [master_of $inst]
}

proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction} {
      continue
    }
    set iterm
  }
}

# Clock port behind a register's clock pin, through the tree's buffers,
# inverters and gates
proc clock_root {net} {
  global clock_roots
  set first $net
  if {[info exists clock_roots($first)]} {
    return $clock_roots($first)
  }
  set root none
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next NULL
    foreach iterm [signal_iterms $driver INPUT] {
      if {[[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  set clock_roots($first) $root
  return $root
}

# Timing endpoints that a buffer's output reaches, through repeaters and
# logic, as {kind name} pairs
proc endpoints {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create $inst 1]
  while {[llength $queue] && [dict size $seen] < 400} {
    set queue [lassign $queue current]
    foreach out [signal_iterms $current OUTPUT] {
      set net [$out getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found port [list [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_partition $load]} {
          lappend found partition [list "[$load getName]/$pin"]
        } elseif {[[$load getMaster] isBlock]} {
          lappend found macro [list "[$load getName]/$pin"]
        } elseif {[is_sequential $load]} {
          set clock [$load findITerm CLK]
          set root [expr {$clock eq "NULL" ? "none" : [clock_root [$clock getNet]]}]
          lappend found register [list "[$load getName]/$pin" $root]
        } elseif {![dict exists $seen $load]} {
          dict set seen $load 1
          lappend queue $load
        }
      }
    }
  }
  return $found
}

# Driver ahead of a buffer, back through repeaters
proc start_of {inst} {
  for {set step 0} {$step < 200} {incr step} {
    set inputs [signal_iterms $inst INPUT]
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return {none none}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none none}
    }
    set inst [$driver getInst]
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    if {[is_partition $inst]} {
      return [list partition $name]
    } elseif {[[$inst getMaster] isBlock]} {
      return [list macro $name]
    } elseif {[is_sequential $inst]} {
      return [list register $name]
    } elseif {![is_repeater $inst]} {
      return [list logic $name]
    }
  }
  return {none none}
}

# Path classes, the first that matches
set bus_registers {mis_stage_|u_ingress/|credit_stage}
proc classify {ends start} {
  global bus_registers
  set kinds {}
  foreach {kind name} $ends {
    set pin [lindex [split [lindex $name 0] /] end]
    set root [lindex $name 1]
    if {($kind eq "register" && $pin in {RESETN SETN}) || ($kind eq "partition" && [string match rst* $pin])} {
      dict set kinds reset 1
    } elseif {($kind eq "register" && $pin in {SI SE}) || ($kind eq "port" && [string match scan_out* $name])
        || ($kind eq "partition" && [regexp {^(scan_in|scan_en|test_mode)} $pin])} {
      dict set kinds scan 1
    } elseif {$kind eq "macro" || [string match *u_fifo/* $name] || $root eq "clk_cap"} {
      dict set kinds fifo 1
    } elseif {$kind eq "partition"} {
      dict set kinds partition 1
    } elseif {$kind eq "register" && [regexp $bus_registers $name]} {
      dict set kinds bus 1
    } elseif {$kind eq "port"} {
      dict set kinds ports 1
    } else {
      dict set kinds other 1
    }
  }
  if {[lindex $start 0] eq "port" && [regexp {^(rst|scan|test_mode)} [lindex $start 1] -> port]} {
    dict set kinds [expr {$port eq "rst" ? "reset" : "scan"}] 1
  }
  foreach class {reset scan fifo partition bus ports other} {
    if {[dict exists $kinds $class]} {
      return $class
    }
  }
  return other
}

# Worst hold path through each buffer, where the session has timing
if {$timed} {
  if {[info exists ::env(HOLD_SPEF)]} {
    read_spef $::env(HOLD_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  foreach sdc $::env(HOLD_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# Early clock arrival at the clock pin of the cell that holds a pin, or none
proc launch_clock_arrival {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return none
  }
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[get_property $clock_pin is_clock] && [get_property $clock_pin direction] eq "input"} {
      return [format %.1f [get_property $clock_pin arrival_min_rise]]
    }
  }
  return none
}

# Slack, launching and capturing clock arrival and the end points of the
# worst hold path through a buffer. A port's launch is its external arrival.
proc worst_hold {name} {
  set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -through $out -group_path_count 1] 0]
  if {$path eq ""} {
    return [lrepeat 8 none]
  }
  set start [get_property $path startpoint]
  set launch [launch_clock_arrival $start]
  if {$launch eq "none"} {
    set launch [format %.1f [get_property [lindex [get_property $path points] 0] arrival]]
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture none
  if {$capture_pin ne ""} {
    set capture [format %.1f [get_property $capture_pin arrival_max_rise]]
  }
  list [format %.1f [get_property $path slack]] $launch $capture [format %.1f [get_property $path required]] \
    [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
    [get_full_name $start] [get_full_name [get_property $path endpoint]]
}

set out [open $::env(HOLD_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_hold_buffer $name]} {
    continue
  }
  set ends [endpoints $inst]
  set start [start_of $inst]
  set class [classify $ends $start]
  set first [lindex $ends 1]
  set line [list $name [master_of $inst] $class [expr {[llength $ends] / 2}] [lindex $first 0] {*}$start]
  if {$timed} {
    lappend line {*}[worst_hold $name]
  }
  puts $out [join $line "\t"]
  incr count
}
close $out
puts "hold buffers: $count"
