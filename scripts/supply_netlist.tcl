# LIBRARIES
read_liberty $::env(TYP_LIB_FILES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# NETLIST WITH SUPPLIES
# Filler cells hold no devices, so they are left out as in the flow's own netlist. The
# Liberty file is read only so that they can be named.
write_verilog -include_pwr_gnd -remove_cells [get_lib_cells sg13g2_fill_*] $::env(NETLIST_OUT)
