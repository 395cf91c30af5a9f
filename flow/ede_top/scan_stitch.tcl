# The top's own scan chains, by place, after the first global placement.
# The core domain's flops and the capture domain's get chains of their own
# (116 to 127 and 128 to 131), so no chain crosses a clock. Each domain's flops are cut into one
# column per chain, west to east, and each column is walked south along its
# west half and back north along its east half, since both ends of every
# chain are pins on the north edge.
source $::env(TOP_SITES_TCL)
source [file join [file dirname [info script]] .. common scan_order.tcl]
set block [ord::get_db_block]
set max_chain_length 400

# Clock port behind a clock pin, through buffers and inverters
proc clock_source {block net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set domains {clk_core {} clk_cap {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source $block [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] has no clock of the top ($clock)"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One net for a port, made if synthesis left it without one
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {block flops first chains limit} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set longest 0
  for {set k 0} {$k < $chains} {incr k} {
    set chain [expr {$first + $k}]
    set column [lrange $flops [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    set half [expr {[llength $column] / 2}]
    set order [concat \
      [lsort -real -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]] \
      [lsort -real -increasing -index 2 [lrange $column $half end]]]
    set kept [kept_chain_order $block $chain]
    if {[llength $kept]} {
      set order $kept
    }
    if {[llength $order] > $limit} {
      error "scan chain $chain would hold [llength $order] flops"
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $order {
      set flop [lindex $entry 0]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output_pin [$flop findITerm QN]
      set previous [$output_pin getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output_pin connect $previous
      }
    }

    # The chain ends on a scan flop, never on a synchronizer, which has no
    # scan twin. The scan output leaves its tie cell for the chain's last flop.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
      $output disconnect
      set drivers [$tied getITerms]
      set tie [[lindex $drivers 0] getInst]
      if {[llength $drivers] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $output connect $previous
    set longest [expr {max($longest, [llength $order])}]
    puts "scan: chain $chain, [llength $order] flops, from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
  }
  return $longest
}

set core_longest [stitch $block [dict get $domains clk_core] {*}$top_core_chains $max_chain_length]
set capture_longest [stitch $block [dict get $domains clk_cap] {*}$top_capture_chains $max_chain_length]
puts "scan: [llength [dict get $domains clk_core]] core flops in [lindex $top_core_chains 1] chains\
 (longest $core_longest), [llength [dict get $domains clk_cap]] capture flops in\
 [lindex $top_capture_chains 1] chains (longest $capture_longest)"
