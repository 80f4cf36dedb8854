# HOLD INTO THE SRAMS
# The shortest hold paths of the top at the fast corner end on the SRAMs' input pins: the
# feature store's gated write data into the feature macros' A_DIN, and the bank addresses.
# The stage's own extraction read the write data 56 ps kinder than sign-off, because
# setRC.tcl leaves a tenth of the technology LEF's cut resistances in the database and the
# stage reads nominal capacitance at both corners. So these paths are timed here as sign-off
# times them, and each pin short of the target gets a delay cell in front of it. Sign-off read
# the write data 12 ps lower still, which the target allows for.
source [file join [file dirname [info script]] .. route_repair.tcl]
set sram_hold_target 0.12
set sram_inputs {}
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    lappend sram_inputs $pin
  }
}
if {[llength $sram_inputs] == 0} {
  error "SRAM hold: no SRAM input pins found"
}
lassign [repair_hold_class $block [all_registers] $sram_inputs $sram_hold_target \
  {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 0.30 3 $::env(RESULTS_DIR)/5_2_route_hold] \
  hold_before hold_after added rerouted skipped
puts [format "repair: hold into the SRAMs %+.3f ns before and %+.3f ns after, %d cells more, %d nets routed again, %d pins without setup to spare" \
  $hold_before $hold_after $added $rerouted $skipped]
if {$hold_after < $sram_hold_target} {
  error [format "SRAM hold: %+.3f ns after repair, short of %.3f ns" $hold_after $sram_hold_target]
}
file delete $::env(RESULTS_DIR)/5_2_route_hold.spef

# HOLD FROM THE INPUT PORTS
# With the SRAM pins mended, the next shortest hold paths run from the top's inputs, timed in
# functional mode from the mean clock arrival: the scan inputs into the first flop of each core
# chain, and at 6.666 ns the pixel inputs into the builder's beat buffer (+0.0848 ns at
# sign-off against the 0.085 ns goal, run 040). The stage read them kinder than sign-off for
# the same reasons, so they get the same treatment. A wider margin for the whole stage took
# 6,500 um2 of hold cells.
set input_ports [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] s_axis_pix_* m_axis_det_tready s_axil_*}]
lassign [repair_hold_class $block $input_ports [all_registers -data_pins] $sram_hold_target \
  {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 0.30 3 $::env(RESULTS_DIR)/5_2_route_hold] \
  hold_before hold_after added rerouted skipped
puts [format "repair: hold from the input ports %+.3f ns before and %+.3f ns after, %d cells more, %d nets routed again, %d ends without setup to spare" \
  $hold_before $hold_after $added $rerouted $skipped]
file delete $::env(RESULTS_DIR)/5_2_route_hold.spef
