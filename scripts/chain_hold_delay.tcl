foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
read_sdc $::env(HOLD_SDC)

# CHAIN AND SCAN INPUTS
# For each input, its shortest path at this corner and the delay of the hold and delay cells
# on it.
set inputs [get_ports {fwd_in_valid fwd_in_kind fwd_in_data[*] fwd_out_ready ret_in_valid ret_in_data[*] ret_out_ready scan_in[*]}]
set table [open $::env(HOLD_OUT) w]
puts $table "port\tslack_ns\tarrival_ns\thold_cells\thold_delay_ns"
foreach port $inputs {
  set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    error "chain hold delay: no path from [get_full_name $port]"
  }
  set cells 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_full_name [$pin instance]]
      set master [get_property [$pin instance] ref_name]
      if {[regexp {^hold} $inst] || [string match sg13g2_dlygate* $master]} {
        incr cells
        set delay [expr {$delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  puts $table "[get_full_name $port]\t[format %.4f [get_property $path slack]]\t[format %.4f $previous]\t$cells\t[format %.4f $delay]"
}
close $table
