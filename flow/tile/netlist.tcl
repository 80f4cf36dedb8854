source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb

# PLACED NETLIST
write_verilog $::env(RESULTS_DIR)/3_place.v

# NETLIST FOR THE EQUIVALENCE CHECK
# The RTL ties the scan outputs low, and the stitched netlist drives them from the chains,
# so this copy leaves them out. Nothing is saved after this.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}
write_verilog $::env(RESULTS_DIR)/3_place_equiv.v
