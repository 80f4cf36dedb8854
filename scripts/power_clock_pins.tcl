# REGISTER CLOCK PINS
# Power of every register twice: with the workload's activity, and with its data pins and
# outputs held still, which leaves the power drawn at its clock pin and its leakage.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
source $::env(POWER_PORTS_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set registers {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp $::env(POWER_REGISTER_CELLS) $cell]} {
    lappend registers $inst
  }
}

set full {}
foreach inst $registers {
  lappend full [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
}

foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      continue
    }
    if {[$pin is_pwr_gnd]} {
      continue
    }
    sta::set_power_pin_activity $pin 0 0.5
  }
}

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\ttotal_w\tclock_pin_w"
foreach inst $registers total $full {
  set clock_only [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $total $clock_only] \t]
}
close $table
puts "registers [llength $registers]"
