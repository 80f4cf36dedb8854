# TILE CLOCK ARRIVALS
# The clock's arrival at each tile's clk pin, late at the slow corner and early at the fast
# one, against the mean arrival at the top's registers. The tile's view adds its own
# insertion delay behind the pin.
source /opt/signoff/sdc.tcl
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set line [format "clock %s: registers mean %.3f, tile pins" $corner [mean_clock_arrival clk $corner]]
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    append line [format " %.3f" [get_property [get_pins $tile/clk] $property]]
  }
  puts $line
}
