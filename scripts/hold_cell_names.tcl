read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[string match *.odb $::env(NAMES_LAYOUT)]} {
  read_db $::env(NAMES_LAYOUT)
} else {
  read_def $::env(NAMES_LAYOUT)
}

# HOLD AND DELAY CELLS
# Repair names its hold cells hold<n> and the port stage hold_class<n>; delay cells count under any name.
set table [open $::env(NAMES_OUT) w]
puts $table "instance\tcell"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold} $name] || [string match sg13g2_dlygate* $master]} {
    puts $table "$name\t$master"
    incr count
  }
}
close $table
puts "hold cell names: $count in $::env(NAMES_OUT)"
