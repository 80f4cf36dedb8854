source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)

# CORNERS
# The kit's SRAM views for the fast corner are characterised at -55 C, the cells at -40 C.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB_FILES)
read_liberty -corner fast $::env(FAST_LIB_FILES)
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)
