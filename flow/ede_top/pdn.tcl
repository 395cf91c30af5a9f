# Power grid of ede_top: rails and sparse M5 and M6 straps in the strips, M7 over everything

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. M6 gets one pair of straps every 10.8 um only, because the
# strips' buses run on M6.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 arrays break the cut spacing rule, so the cuts get a pitch of their own
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions: their M6 supply straps join the top's M7
define_pdn_grid -name partitions -macro -cells {ede_group ede_compare} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Capture FIFOs: M4 supply rails, joined by M5 straps over each macro
define_pdn_grid -name fifos -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
