# Scan chains by place, after the first global placement. The scan flops are
# cut into one column of the partition per chain, west to east, and each
# column is walked south along its west half and back north along its east
# half, since both ends of every chain are pins on the north edge.
source [file join [file dirname [info script]] scan_order.tcl]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] == 0} {
  error "scan stitching: $chains scan inputs, [llength $flops] scan flops"
}

# One net for a port, made if synthesis left it without one
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set output_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set column [lrange $flops $first $last]
  set half [expr {[llength $column] / 2}]
  set order [concat \
    [lsort -real -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]] \
    [lsort -real -increasing -index 2 [lrange $column $half end]]]
  set kept [kept_chain_order $block $chain]
  if {[llength $kept]} {
    set order $kept
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set scan_input [[lindex $entry 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output_pin [[lindex $entry 0] findITerm QN]
    set previous [$output_pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[[lindex $entry 0] getName]_scan"]
      $output_pin connect $previous
    }
  }

  # The scan output leaves its tie cell for a buffer after the chain's last
  # flop. The port is buffered here because the flop's output also feeds
  # logic, and the port buffers were placed while the output was still tied.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    set drivers [$tied getITerms]
    set tie [[lindex $drivers 0] getInst]
    if {[llength $drivers] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  set longest [expr {max($longest, [llength $order])}]
}
global_connect
puts "scan: $total flops in $chains chains, the longest $longest"
