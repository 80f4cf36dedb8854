source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] det_overflow.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)
source $::env(PICTURE_RECORD)

# USED SPARES AND NEW WIRES
# Highlighting does not show in a saved image, so the session keeps only the used spares, the
# cells on the touched nets and the touched nets' wires over the region.
set block [ord::get_db_block]
set keep {}
foreach entry $eco_uses {
  dict set keep [lindex $entry 0] 1
}
foreach name $eco_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set keep [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $eco_nets && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
save_image -resolution $::env(PICTURE_RESOLUTION) -area $eco_region -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
puts "eco picture: [dict size $keep] cells and [llength $eco_nets] nets over [join $eco_region { }] um"
