# Power grid of ede_top: rails and sparse M5 and M6 straps in the strips, M7 over everything

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. M6 gets one pair of straps every 10.8 um only, because the
# strips' buses run on M6, and M5 a pair every 5.4 um. The rows just above the
# partition row hung on 7 um of M5 below the nearest M6 pair, so one more pair
# runs along the row's north edge. It stands 1 um above the edge: at 0.3 um
# the M5 straps reached down to 0.16 um from it, and their ends broke the M5
# line-end and corner spacing to the wires into the partitions' north pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ede_group"} {
    set row_top [[$inst getBBox] yMax]
  }
}
set north_offset [expr {($row_top - [$core yMin]) / 1000.0 + 1.0}]
set core_height [expr {[$core dy] / 1000.0}]

# Capture FIFO columns. Each register file draws about 5.5 mW and stood
# between two M7 pairs, so a pair runs over every file. The files stand at the
# same place in every group, one group pitch apart.
set fifo_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    lappend fifo_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set fifo_x [lsort -integer -unique $fifo_x]
set group_pitch [expr {([lindex $fifo_x 2] - [lindex $fifo_x 0]) / 1000.0}]
set fifo_offsets [lmap x [lrange $fifo_x 0 1] { expr {($x - [$core xMin]) / 1000.0 - 0.6} }]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $core_height -offset $north_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
foreach offset $fifo_offsets {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch $group_pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 arrays break the cut spacing rule, so the cuts get a pitch of their own
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions: their M6 supply straps join the top's M7
define_pdn_grid -name partitions -macro -cells {ede_group ede_compare} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Capture FIFOs: M4 supply rails, joined by wide M5 straps over each macro.
# The grid's halo equals the rows' halo (MACRO_ROWS_HALO_X), so that every
# core strap beside a FIFO stands over rows. With a wider row halo, a strap in
# the gap between the two ran the FIFO's length without touching a rail.
set fifo_halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name fifos -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $fifo_halo
add_pdn_stripe -grid fifos -layer M5 -width 0.6 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
