read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty $::env(AREA_LIB)
read_verilog $::env(AREA_NETLIST)
link_design $::env(AREA_TOP)

set area 0.0
set cells 0
foreach inst [get_cells -hierarchical *] {
  set area [expr {$area + [get_property [get_lib_cells -of_objects $inst] area]}]
  incr cells
}
puts [format "synthesized area %.1f um2 in %d cells" $area $cells]
