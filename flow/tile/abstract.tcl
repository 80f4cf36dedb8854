source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(RESULTS_DIR)/6_final.def

# ABSTRACT
# Every layer that the tile uses is blocked whole, pins and supply straps aside, so the top
# routes over the tile on TopMetal1 and TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
