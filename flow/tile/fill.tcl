source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. fill_region.tcl]

read_db $::env(RESULTS_DIR)/5_2_escape.odb

# FILL
# The tile owns Metal1 to Metal5 inside its outline. The top fills the layers above.
set fill_rules [file join [file dirname [info script]] fill_rules.json]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set fill_margin 1.0            ;# um inside the outline
set fill_pin_space 0.42        ;# MFil.c
insert_fill $fill_rules $fill_layers $fill_margin

# CHECKS
if {[check_fill $fill_layers $fill_margin $fill_pin_space] > 0} {
  error "fill: fill shapes break the keep-outs"
}
report_fill_density $fill_layers
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_3_fill_drc.rpt

# SAVE
write_db $::env(RESULTS_DIR)/5_3_fill.odb
