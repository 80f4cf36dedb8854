foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_ODB)
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)

# PORT GROUPS
# Worst setup and hold of the paths from the forward data inputs, the chain and scan inputs,
# and between registers.
set groups [dict create \
  "forward data inputs" [list -from [get_ports {fwd_in_kind fwd_in_data[*]}]] \
  "chain inputs" [list -from [get_ports {fwd_in_valid fwd_in_kind fwd_in_data[*] fwd_out_ready ret_in_valid ret_in_data[*] ret_out_ready}]] \
  "scan inputs" [list -from [get_ports {scan_in[*]}]] \
  "registers" [list -from [all_registers] -to [all_registers -data_pins]]]
set table [open $::env(PORT_OUT) w]
puts $table "group\tsetup_ns\thold_ns"
dict for {name ends} $groups {
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths {*}$ends -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      error "tile port slack: no $side path for $name"
    }
    lappend slacks [format %.4f [get_property $path slack]]
  }
  puts $table "$name\t[join $slacks \t]"
}
close $table
