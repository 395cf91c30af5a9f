# Netlist and scan chain list of a placed or routed level
#
# The chain list has one line "chain K length N parity P clock C" per chain,
# where P is the inversion from scan_in[K] to scan_out[K] and C the clock
# port of its flops. One line "K I P NAME" per flop follows, in shift order,
# where P is the inversion from scan_in[K] to the flop's scan input. A flop
# inside a partition has the line "K I P INSTANCE NAME".

set design $::env(SCAN_DESIGN)
set physical_cells {TAPCELL* DECAP* FILLER*}

# Netlist
if {[string match *.def $design]} {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_def $design
  write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)
} else {
  set ::env(ODB_IN) $design
  set ::env(NETLIST_REMOVE_PORTS) {}
  set ::env(NETLIST_REMOVE_CELLS) $physical_cells
  set ::env(NETLIST_OUT) $::env(SCAN_NETLIST)
  source [file join [file dirname [info script]] .. flow common write_netlist.tcl]
}
set block [ord::get_db_block]

# Scan inputs and scan output ports reached from one net through buffers and
# inverters, each as {port|pin object parity}
proc chain_loads {net parity} {
  set found {}
  set pending [list [list $net $parity]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list pin $iterm $parity]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $cell -> kind]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {($parity + ($kind eq "INV")) % 2}]]
          }
        }
      }
    }
  }
  return $found
}

# Clock port of a net, traced back through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root "none"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Chain lists of the partitions, by master, where SCAN_PARTITION_CHAINS
# gives them as MASTER=LIST. A top's chain is then followed through each
# partition it enters, from scan_in[J] of the instance to its scan_out[J].
set inner_chains {}
set inner_flops {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  foreach entry $::env(SCAN_PARTITION_CHAINS) {
    lassign [split $entry =] master path
    set list [open $path]
    while {[gets $list line] >= 0} {
      if {[regexp {^chain (\d+) length (\d+) parity ([01]) clock (\S+)$} $line -> inner length parity clock]} {
        dict set inner_chains $master $inner [dict create length $length parity $parity clock $clock]
      } elseif {[regexp {^(\d+) (\d+) ([01]) (\S+)$} $line -> inner index parity name]} {
        dict lappend inner_flops "$master $inner" [list $name $parity]
      } else {
        error "$path: $line"
      }
    }
    close $list
  }
}

# Chains, walked from each scan input
set chain_file [open $::env(SCAN_CHAINS) w]
set errors 0
set broken_flops 0
set partition_chains 0
set total 0
set inner_total 0
set longest 0
set entered {}
for {set chain 0} {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$input getNet]
  set parity 0
  set flops {}
  set own_flops 0
  set clocks {}
  set ending ""
  set visited {}
  while {$net ne "NULL"} {
    set loads [chain_loads $net $parity]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind load parity
    if {$kind eq "partition"} {
      set partition [$load getInst]
      set master [[$partition getMaster] getName]
      if {![dict exists $inner_chains $master]} {
        set ending "partition"
        break
      }
      set name [string map {\\ {}} [$partition getName]]
      set pin [[$load getMTerm] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> inner] || ![dict exists $inner_chains $master $inner]} {
        set ending "enters $name/$pin, which the list of $master lacks"
        break
      }
      if {[dict exists $entered "$name $inner"]} {
        set ending "enters $name/$pin a second time"
        break
      }
      dict set entered "$name $inner" $chain
      set inner_chain [dict get $inner_chains $master $inner]
      foreach entry [dict get $inner_flops "$master $inner"] {
        lassign $entry flop_name flop_parity
        lappend flops [list "$name $flop_name" [expr {($parity + $flop_parity) % 2}]]
      }
      set clock_pin [$partition findITerm [dict get $inner_chain clock]]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        set clock none
      } else {
        set clock [clock_root [$clock_pin getNet]]
      }
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set parity [expr {($parity + [dict get $inner_chain parity]) % 2}]
      set output [$partition findITerm "scan_out\[$inner\]"]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      continue
    }
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        set ending "ends on [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    if {[dict exists $visited $flop]} {
      set ending "loops back to [$flop getName]"
      break
    }
    dict set visited $flop 1
    lappend flops [list [string map {\\ {}} [$flop getName]] $parity]
    incr own_flops
    set clock [clock_root [[$flop findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$flop findITerm QN] getNet]
    set parity [expr {1 - $parity}]
  }
  if {$net eq "NULL"} {
    set ending "open after [llength $flops] flops"
  }
  if {$ending eq "" && [llength $clocks] != 1} {
    set ending "runs on clocks [join $clocks {, }]"
  }
  # A chain that enters a partition at once belongs to that level, whose own
  # list and shift test cover it.
  if {$ending eq "partition" && [llength $flops] == 0} {
    puts $chain_file "chain $chain partition [[$load getInst] getName]/[[$load getMTerm] getName]"
    incr partition_chains
    continue
  }
  if {$ending ne ""} {
    puts "scan chain $chain: $ending"
    puts $chain_file "chain $chain broken $ending"
    incr errors
    incr broken_flops $own_flops
    continue
  }

  puts $chain_file "chain $chain length [llength $flops] parity $parity clock $clocks"
  set index 0
  foreach entry $flops {
    puts $chain_file "$chain $index [lindex $entry 1] [lindex $entry 0]"
    incr index
  }
  incr total $own_flops
  incr inner_total [expr {[llength $flops] - $own_flops}]
  set longest [expr {max($longest, [llength $flops])}]
}
close $chain_file

# Partition chains that no scan input reaches
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $inner_chains $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach inner [dict keys [dict get $inner_chains $master]] {
    if {![dict exists $entered "$name $inner"]} {
      puts "scan chain $inner of $name: reached from no scan input"
      incr errors
    }
  }
}

# Flops that no chain reaches. A spare flop whose data pin is still on its
# tie net is left out; one that a change has taken counts.
set flop_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {[string match spare_* [$inst getName]] && $data ne "NULL" && [string match spare_*_low_* [$data getName]]} {
    incr spare_flops
    continue
  }
  incr flop_count
}
if {[dict size $inner_chains]} {
  puts "scan: $chain chains, $total of $flop_count flops and $inner_total in partitions, the longest $longest"
} else {
  puts "scan: $chain chains ($partition_chains into partitions), $total of $flop_count flops, the longest $longest"
}
if {$spare_flops} {
  puts "scan: $spare_flops spare flops left out, each with its data pin tied"
}
set outside [expr {$flop_count - $total - $broken_flops}]
if {$chain == 0 || $errors || $outside} {
  error "scan chains: $errors broken, $outside flops in no chain"
}
