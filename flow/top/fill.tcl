source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. fill_region.tcl]

read_db $::env(RESULTS_DIR)/5_2_escape.odb

# FILL
# The top owns Metal1 to Metal5 outside the tiles and both top metals everywhere. The
# tiles' abstracts use Metal1 to Metal5, so they are kept out there and filled over above.
set fill_rules [file join [file dirname [info script]] fill_rules.json]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set fill_margin 1.0            ;# um inside the outline and its notch
set fill_pin_space 0.42        ;# MFil.c

# Metal1 of the cells and the tiles came to 31.5% of the L, against the kit's 35%, so the top
# also fills Metal1 over its fill cells. The tile leaves its Metal1 as it is, within its own
# goal, and so keeps its timing views.
set fill_cells_open 1
insert_fill $fill_rules $fill_layers $fill_margin

# CHECKS
# The straps' spacing is the kit's TM2.bR, read from its rule values.
set kit_rules [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json]
regexp {"TM2_bR"\s*:\s*([0-9.]+)} [read $kit_rules] -> strap_space
close $kit_rules
if {[check_fill $fill_layers $fill_margin $fill_pin_space $strap_space] > 0} {
  error "fill: fill shapes break the keep-outs"
}
report_fill_density $fill_layers
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_3_fill_drc.rpt

# SAVE
write_db $::env(RESULTS_DIR)/5_3_fill.odb
