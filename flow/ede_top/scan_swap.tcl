# The top's flip-flops become their scan twins; the chains are stitched by
# place after the global placement. Until then each scan input takes the
# flop's own data net, so the function holds in both states of scan_en.
# The synchronizer flops keep their asynchronous clear, which no scan flop of
# the kit has, so they stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master]} {
    if {![regexp {[./](meta|q)[^./]*\$_DFF} [$inst getName]]} {
      error "[$inst getName] has an asynchronous clear but is no synchronizer"
    }
    incr kept
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
    if {[string match DFF* $master]} {
      error "no scan twin for [$inst getName] ($master)"
    }
    continue
  }
  set scan [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$scan eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__swap
  set twin [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SI] connect [dict get $nets D]
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flip-flops swapped for SDFH, $kept synchronizer flops kept"

# Exceptions that name the swapped flops went with the old instances, so the
# constraints are read again for the stages that follow.
read_sdc $::env(FLOW_SDC)
