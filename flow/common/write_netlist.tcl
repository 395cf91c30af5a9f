# Netlist of a database for the equivalence check
read_db $::env(ODB_IN)
set block [ord::get_db_block]

# Ports that the RTL has no logic behind, such as the stitched scan outputs,
# are taken off this copy, as they are off the reference.
foreach pattern $::env(NETLIST_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_OUT)
