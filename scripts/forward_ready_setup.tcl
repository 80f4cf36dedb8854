foreach lib $::env(READY_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(READY_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(READY_SPEF)] 1]
read_spef $::env(READY_SPEF)
sta::set_path_divider /
read_sdc $::env(READY_SDC)

proc report_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 4
  return [sta::redirect_string_end]
}

proc library_setup {text} {
  if {![regexp {library setup time\s*\n?\s*(-?[0-9.]+)|(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> first second]} {
    error "forward ready setup: no library setup time in\n$text"
  }
  expr {$first ne "" ? -$first : -$second}
}

set table [open $::env(READY_OUT) w]
puts $table "item\tvalue"

# OUT ENTRY FROM FWD_OUT_READY
set ends [get_pins -quiet {u_fwd_buffer.out_data*/D}]
if {[llength $ends] != 155} {
  error "forward ready setup: [llength $ends] out entry data pins, 155 expected"
}
set paths [find_timing_paths -from [get_ports fwd_out_ready] -to $ends -path_delay max -group_path_count 155 -endpoint_path_count 1]
if {[llength $paths] != 155} {
  error "forward ready setup: [llength $paths] paths from fwd_out_ready to the out entry"
}
set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
puts $table "register_ends\t[llength $slacks]"
puts $table "register_worst_ns\t[format %.4f [lindex $slacks 0]]"
puts $table "register_median_ns\t[format %.4f [lindex $slacks [expr {[llength $slacks] / 2}]]]"
set worst [lindex $paths [lsearch -exact [lmap path $paths { get_property $path slack }] [lindex $slacks 0]]]
set endpoint [get_full_name [get_property $worst endpoint]]
puts $table "register_worst_end\t$endpoint"
# A report frees the paths found above, so it comes after them.
set text [report_text -from [get_ports fwd_out_ready] -to [get_pins $endpoint] -path_delay max]
puts $table "register_setup_ns\t[format %.4f [library_setup $text]]"

# CLOCK GATE LEAD
# Every gate of the tile drives tree buffers. A probe gate is therefore put in place of the
# forward branch's leaf buffer with the most register clock pins, on its wires, and timed there.
set leaf ""
set leaf_registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match u_fwd_buffer.* [string map {\\ ""} [[$iterm getInst] getName]]]} {
      incr registers
    }
  }
  if {$registers > $leaf_registers} {
    set leaf $inst
    set leaf_registers $registers
  }
}
if {$leaf eq ""} {
  error "forward ready setup: no leaf buffer of the forward clock"
}
set leaf_name [$leaf getName]
set clock_net [get_full_name [get_nets -of_objects [get_pins $leaf_name/A]]]
set leaf_net [get_full_name [get_nets -of_objects [get_pins $leaf_name/X]]]
puts $table "leaf_buffer\t$leaf_name"
puts $table "leaf_registers\t$leaf_registers"
puts $table "leaf_buffer_ns\t[format %.4f [expr {[get_property [get_pins $leaf_name/X] arrival_max_rise] - [get_property [get_pins $leaf_name/A] arrival_max_rise]}]]"
disconnect_pin $leaf_net $leaf_name/X
make_instance gate_probe [get_lib_cells $::env(READY_GATE_CELL)]
connect_pin $clock_net gate_probe/CLK
connect_pin $leaf_net gate_probe/GCLK
puts $table "gate_clock_ns\t[format %.4f [expr {[get_property [get_pins gate_probe/GCLK] arrival_max_rise] - [get_property [get_pins gate_probe/CLK] arrival_max_rise]}]]"

# The enable's setup is read on the forward buffer's own gate.
set text [report_text -to [get_pins u_fwd_gate.u_cell/GATE] -path_delay max]
puts $table "gate_setup_ns\t[format %.4f [library_setup $text]]"
close $table
