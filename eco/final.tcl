source [file join [file dirname [info script]] .. flow top open.tcl]
source [file join [file dirname [info script]] .. flow fill_region.tcl]
source [file join [file dirname [info script]] det_overflow.tcl]

# As in the top's fill stage, Metal1 over the fill cells is open to fill.
set fill_cells_open 1

read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(REPORTS_DIR)
source $results/eco_1_connect.tcl

# REFILL
# The fill command fills every layer of its rules and keeps out only from the layers that it
# is given, so a run-time copy of the rules holds Metal2 to Metal4 alone, the layers of the
# new wires.
set fill_rules [file join [file dirname [info script]] .. flow top fill_rules.json]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set fill_margin 1.0
set fill_pin_space 0.42
set refill_layers {Metal2 Metal3 Metal4}
set refill_rules $results/eco_fill_rules.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
keep = sys.argv[3].split()
for name, group in list(rules["layers"].items()):
    if "name" in group:
        if group["name"] not in keep:
            del rules["layers"][name]
        continue
    group["names"] = [layer for layer in group["names"] if layer in keep]
    if not group["names"]:
        del rules["layers"][name]
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $fill_rules $refill_rules $refill_layers
lassign [refill_region $refill_rules $refill_layers $fill_margin {*}$eco_region] removed added
puts [format "eco: refill on %s over %.2f %.2f %.2f %.2f um, %d fill shapes removed, %d added" \
  [join $refill_layers " "] {*}$eco_region $removed $added]

# CHECKS
set kit_rules [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json]
regexp {"TM2_bR"\s*:\s*([0-9.]+)} [read $kit_rules] -> strap_space
close $kit_rules
if {[check_fill $fill_layers $fill_margin $fill_pin_space $strap_space] > 0} {
  error "eco: fill shapes break the keep-outs"
}
report_fill_density $fill_layers
check_placement -verbose
set violations [check_antennas]
puts "eco: $violations antenna violations"
if {$violations > 0} {
  error "eco: $violations antenna violations"
}
detailed_route -check_only -output_drc $reports/eco_3_final_drc.rpt

# SAVE
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $results/6_final.v

# TIMING
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef

proc pin_slack {pin corner delay} {
  set paths [find_timing_paths -to [get_pins $pin] -corner $corner -path_delay $delay]
  if {![llength $paths]} {
    return "unconstrained"
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
foreach pin [list {u_regs.read_data\[2\]$_DFFE_PP0P_/D} $eco_flag_cell/D $eco_flag_cell/SCD $eco_chain_next/SCD $eco_flag_cell/RESET_B] {
  puts "eco timing: $pin setup [pin_slack $pin slow max] ns (slow), hold [pin_slack $pin fast min] ns (fast)"
}
report_checks -to [get_pins {u_regs.read_data\[2\]$_DFFE_PP0P_/D}] -corner slow -path_delay max -fields {slew cap fanout} -digits 3 \
  > $reports/eco_read_data_2.rpt
report_checks -to [get_pins $eco_flag_cell/D] -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/eco_read_data_2.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
