source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(RESULTS_DIR)/6_final.def

# ABSTRACT
# Every layer that the top uses is blocked whole, pins and supply straps aside.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
