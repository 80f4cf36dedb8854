read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(AREAS_MACRO_LEFS) {
  read_lef $lef
}
if {[string match *.odb $::env(AREAS_LAYOUT)]} {
  read_db $::env(AREAS_LAYOUT)
} else {
  read_def $::env(AREAS_LAYOUT)
}

set table [open $::env(AREAS_OUT) w]
puts $table "instance\tcell\tarea_um2\tblock"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $table [join [list [$inst getName] [$master getName] [format %.4f [expr {[$master getWidth] * [$master getHeight] / 1e6}]] \
    [$master isBlock]] \t]
}
close $table
