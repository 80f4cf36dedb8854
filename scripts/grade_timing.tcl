set level $::env(GRADE_LEVEL)
set mode $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set out $::env(GRADE_OUT)

# DESIGN
# No LEF is read, so the cells link from Liberty. Flat, each tile links to its routed netlist,
# since a module wins over the Liberty cell of the same name, and takes its own parasitics
# under its instance.
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GRADE_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(GRADE_TILE_NETLIST)
}
link_design [expr {$level eq "tile" ? "allier_tile" : "allier_top"}]
if {$level eq "flat"} {
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    if {![get_property [get_cells $tile] is_hierarchical]} {
      error "grade timing: $tile did not link to the tile's netlist"
    }
  }
}

proc read_parasitics {} {
  read_spef $::env(GRADE_SPEF)
  if {$::level eq "flat"} {
    foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
      read_spef -path $tile $::env(GRADE_TILE_SPEF)
    }
  }
}
read_parasitics

# CONSTRAINTS
# Sign-off names the corner's role, which picks the chain inputs' hold bound. The flow writes
# the tile's views with scan_en free and no role, and a session as the flow does the same.
set as_flow [info exists ::env(GRADE_AS_FLOW)]
if {$as_flow} {
  set ::scan_enable_free 1
} else {
  set ::SIGNOFF_ROLE [lindex [split $corner _] 0]
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_MODE $mode
}
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
read_parasitics
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
# Drivers without parasitics are counted for the log only. The flat check sorts them into
# unloaded nets and faults, and this session does not.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
  error "grade timing: no annotation summary"
}
puts "annotation $level $mode $corner: $bare unannotated drivers, $partial in part"

# PATH RECORD
# One row per path. Delays into an output pin count as cells, the rest as wires. The
# launching cell's clock-to-output delay is kept apart, which is the SRAM's read access.
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  set ref [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $ref]} {
    return sram
  }
  if {$ref eq "allier_tile"} {
    return tile
  }
  if {$ref eq "sg13g2_slgcp_1"} {
    return gate
  }
  return cell
}

# The data path starts at the launching cell's output, so the clock's arrival at the cell is
# read from the timer's arrival report.
proc clock_at {pin clock side} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "grade timing: no arrival of $clock at [get_full_name $pin]: $text"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

# A two-port SRAM has a clock for each port, and its A_ outputs belong to A_CLK.
proc launch_clock_pin {start} {
  set found {}
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend found $pin
    }
  }
  if {[llength $found] > 1} {
    set port [string index [get_property $start lib_pin_name] 0]
    set found [lmap pin $found { if {[string index [get_property $pin lib_pin_name] 0] ne $port} continue; set pin }]
  }
  if {[llength $found] != 1} {
    error "grade timing: no single clock pin launches [get_full_name $start]"
  }
  return [lindex $found 0]
}

# Now and then the timer returns a path whose arrivals it cannot give, and every path read after
# it fails the same way. Each point of a path is therefore read once, and a path that cannot be
# read is named in the log and passed over.
proc readable_record {end side} {
  if {[catch { record $end $side } row]} {
    puts "unreadable path to [get_full_name [$end pin]]: $row"
    return {}
  }
  return $row
}

proc record {end side} {
  set path [get_property $end points]
  set start [get_property $end startpoint]
  set source [get_property $end startpoint_clock]
  set previous [get_property [lindex $path 0] arrival]
  set latency [list 0.0 0.0]
  if {![$start is_top_level_port] && $source ne ""} {
    set latency [list [get_full_name [launch_clock_pin $start]] [get_name $source] $side $previous]
  }
  set cells 0.0
  set wires 0.0
  set depth 0
  set on_path {}
  foreach point [lrange $path 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $delay}]
      incr depth
      lappend on_path [$pin instance]
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous $arrival
  }
  set ::on_path($side,[get_full_name [$end pin]]) $on_path
  set target [$end target_clk]
  set period [expr {$target eq "NULL" ? 0 : [get_property $target period]}]
  set edge [$end target_clk_edge]
  set edge_time [expr {$edge eq "NULL" ? 0 : [$edge time] * 1e9}]
  set pin [$end pin]
  list [$end check_role] [format %.4f [get_property $end slack]] [get_full_name $pin] [kind $pin] \
    [get_full_name $start] [kind $start] [expr {$source eq "" ? "-" : [get_name $source]}] \
    [expr {$target eq "NULL" ? "-" : [get_name $target]}] [format %.4f $period] [format %.4f $edge_time] \
    $latency [format %.4f [expr {[$end target_clk_delay] * 1e9}]] \
    [format %.4f [expr {[$end margin] * 1e9}]] [format %.4f [expr {[$end data_required_time] * 1e9}]] \
    [format %.4f [expr {[$end data_arrival_time] * 1e9}]] [format %.4f $cells] [format %.4f $wires] $depth
}
set columns {side check slack endpoint end_kind startpoint start_kind launch_clock capture_clock period edge \
  launch_latency launch_delay capture_latency library required arrival cell_delay wire_delay depth}

# An arrival report clears the paths found so far, so the launch clock's arrival is read once
# every path is recorded. It replaces the placeholder {pin clock side output_arrival}.
proc finish {row} {
  set index [lsearch -exact $::columns launch_latency]
  lassign [lindex $row $index] pin clock side output
  if {$clock eq "0.0"} {
    return [lreplace $row $index $index 0.0000 0.0000]
  }
  set latency [clock_at [get_pins $pin] $clock $side]
  lreplace $row $index $index [format %.4f $latency] [format %.4f [expr {$output - $latency}]]
}

# GROUPS
# Worst setup and hold of each group of ends: the tile's own ports alone, and at the top each
# SRAM's read and inputs, and the paths into, out of and between the tiles.
set groups {}
if {$level eq "tile"} {
  foreach {name inputs outputs} {
    chain {fwd_in_valid fwd_in_kind fwd_in_data[*] fwd_out_ready ret_in_valid ret_in_data[*] ret_out_ready}
      {fwd_in_ready fwd_out_valid fwd_out_kind fwd_out_data[*] ret_in_ready ret_out_valid ret_out_data[*]}
    scan {scan_in[*]} {scan_out[*]}
    corner {cp_rsp_valid[*] cp_rsp_data[*] cp_credit[*]} {cp_req_valid[*] cp_req_bank[*] cp_req_addr[*]}
    control {rst_n scan_en} {}
  } {
    lappend groups "$name inputs" -from [get_ports $inputs]
    if {[llength $outputs]} {
      lappend groups "$name outputs" -to [get_ports $outputs]
    }
  }
  lappend groups registers {-from -to} [list [all_registers -clock_pins] [all_registers -data_pins]]
} else {
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $cell]
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp {^[AB]_(CLK|MEN|WEN|ADDR|DIN|BM)} [get_property $pin lib_pin_name] -> label]} {
        dict lappend pins $label $pin
      }
    }
    lappend groups "$name read" -from [dict get $pins CLK]
    foreach {label pin} {enable MEN write WEN address ADDR data DIN mask BM} {
      if {[dict exists $pins $pin]} {
        lappend groups "$name $label" -to [dict get $pins $pin]
      }
    }
  }
}
if {$level ne "tile"} {
  foreach {launch capture} {clk cfg_clk cfg_clk clk} {
    lappend groups "$launch > $capture" {-from -to} \
      [list [all_registers -clock $launch -clock_pins] [all_registers -clock $capture -data_pins]]
  }
}
if {$level eq "flat"} {
  set top_cells [lmap cell [get_cells *] { if {[get_property $cell is_hierarchical]} continue; set cell }]
  for {set index 0} {$index < 4} {incr index} {
    set cells [get_cells u_tile$index/*]
    lappend groups "top > u_tile$index" {-from -to} [list $top_cells $cells]
    lappend groups "u_tile$index > top" {-from -to} [list $cells $top_cells]
    if {$index < 3} {
      set east [get_cells u_tile[expr {$index + 1}]/*]
      lappend groups "u_tile$index > u_tile[expr {$index + 1}]" {-from -to} [list $cells $east]
      lappend groups "u_tile[expr {$index + 1}] > u_tile$index" {-from -to} [list $east $cells]
    }
  }
}
# SHORT PATHS
# Every endpoint below zero with its worst path, and the worst twenty of each path group besides.
set short {}
foreach side {max min} {
  set found [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  set worst [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set seen {}
  foreach end [concat $found $worst] {
    set key [list $side [$end check_role] [get_full_name [$end pin]]]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set row [readable_record $end $side]
    if {[llength $row]} {
      lappend short [linsert $row 0 $side]
    }
  }
  puts "short $side [llength $found]"
}

set rows {}
foreach {name options objects} $groups {
  set ends {}
  foreach option $options list [expr {[llength $options] > 1 ? $objects : [list $objects]}] {
    lappend ends $option $list
  }
  foreach side {max min} {
    set found [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -sort_by_slack]
    foreach end $found {
      if {[$end is_unconstrained]} continue
      set row [readable_record $end $side]
      if {[llength $row]} {
        lappend rows [linsert $row 0 $name $side]
        break
      }
    }
  }
}

# The worst register paths, which set the least period.
if {$as_flow} {
  foreach end [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
      -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set row [readable_record $end max]
    if {[llength $row]} {
      lappend rows [linsert $row 0 registers max]
    }
  }
}

# TABLES
set table [open $out/short_cells.tsv w]
puts $table "endpoint\tinstance\tcell\tarea"
foreach row $short {
  lassign $row side check slack endpoint
  if {$side ne "max" || $slack >= 0} continue
  foreach instance $::on_path(max,$endpoint) {
    set cell [get_lib_cells -of_objects $instance]
    puts $table [join [list $endpoint [get_full_name $instance] [get_name $cell] [get_property $cell area]] "\t"]
  }
}
close $table

set table [open $out/paths.tsv w]
puts $table [join $columns "\t"]
foreach row $short {
  puts $table [join [finish $row] "\t"]
}
close $table
set table [open $out/groups.tsv w]
puts $table [join [concat group $columns] "\t"]
foreach row $rows {
  puts $table [join [linsert [finish [lrange $row 1 end]] 0 [lindex $row 0]] "\t"]
}
close $table

# MINIMUM PERIOD
# The period that the registers' own paths allow, and with the ports' paths as well.
set file [open $out/min_period.txt w]
foreach option {{} -include_port_paths -scale_port_delays} {
  with_output_to_variable text { report_clock_min_period -clocks clk {*}$option }
  if {![regexp {period_min = ([0-9.]+)} $text -> period]} {
    error "grade timing: no least period in '$text'"
  }
  set label [dict get {{} registers -include_port_paths ports -scale_port_delays scaled} $option]
  puts $file "$label\t$period"
  puts "min period $label $period"
  puts $text
}

# TIMING MODEL
# The view's minimum_period as the flow writes it, then again with each of the worst register
# endpoints taken out in turn, which names the paths that set it.
proc model_period {file} {
  write_timing_model -library_name allier_tile_slow_1p08V_125C -cell_name allier_tile $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> period]} {
    error "grade timing: no minimum_period in $file"
  }
  return $period
}
if {$as_flow} {
  puts $file "model\t[model_period $out/allier_tile_slow_1p08V_125C.lib]"
  set taken {}
  foreach row $rows {
    set endpoint [lindex $row 4]
    if {[lindex $row 0] ne "registers" || [lindex $row 1] ne "max" || $endpoint in $taken || [llength $taken] == 5} continue
    set_false_path -to [get_pins $endpoint]
    lappend taken $endpoint
    puts $file "model without $endpoint\t[model_period $out/without.lib]"
  }
  file delete $out/without.lib
}
close $file

puts "GRADE TIMING DONE"
