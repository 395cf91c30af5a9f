# Supply grid of a partition: M1 and M2 rails, M5 and M6 straps, supply pins
# on the M6 straps for the top's macro grid, and the SRAMs' M4 pins joined to M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The last M5 pair keeps a micron from the east edge, since the via stacks
# down to M2 would crowd the M4 pins there. The offset follows the width.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin]) / $units}]
set pair 0.312
set strap_offset 0.3
set east_gap [expr {fmod($core_width - $pair - $strap_offset, 5.4)}]
if {$east_gap < 1.0} {
  set strap_offset [expr {$strap_offset + $east_gap + 0.2}]
}

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs, in every orientation the floorplan uses
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
