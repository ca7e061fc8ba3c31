# laypnr script: the placed partition as a netlist for the equivalence check

read_db $::env(PLACED_DB)

# The stitched chains drive the scan outputs, which the RTL ties off, so both sides of the check
# leave these ports out. The chains themselves are covered by the scan shift simulation.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(PLACED_NETLIST)
