# The RTL ties the core's scan outputs low and the stitched netlist drives them from the
# chains, so the netlist for the equivalence check leaves them out.
read_db $::env(ECO_FINAL_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {sg13g2_fill_*} $::env(ECO_EQUIV_NETLIST)
