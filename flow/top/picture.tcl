source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)
set name [file rootname [file tail $::env(PICTURE_DEF)]]
set resolution $::env(PICTURE_RESOLUTION)

save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_DIR)/$name.png
