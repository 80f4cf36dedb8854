read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(PICTURE_DEF)

# HOLD AND DELAY CELLS
# As for the top's spares picture, every other cell and wire is dropped, because highlighting
# does not show in a saved image.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^hold} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$kept == 0} {
  error "hold picture: no hold or delay cell in $::env(PICTURE_DEF)"
}
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
puts "hold picture: $kept hold and delay cells"
