source flow/top/open.tcl

read_db $::env(RELEASE_DB)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(RELEASE_SPEF_SLOW)
read_spef -corner fast $::env(RELEASE_SPEF_FAST)
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched_nets {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# New cells take the prefix eco1_, new nets eco1_net_, and the new registers the names that synthesis
# gives them in the patched netlist, so that both netlists name the same registers.
proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc add_cell {name master connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# Joins a pin to a net, with the net's keep flag opened for it.
proc join_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Moves one pin from its net to another, with the nets' keep flags opened for it.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set kept_old [$old isDoNotTouch]
  set kept_new [$net isDoNotTouch]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch $kept_old
  $net setDoNotTouch $kept_new
  lappend ::touched_nets $old $net
}

# START STATE
# Fill is taken out and put back after the new cells have their sites.
remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]

# EXISTING SIGNALS
# The register block's decode state and address, and the detection port's handshake on the
# core side of its port buffers.
set regs u_regs
foreach bit {0 1} {
  set state($bit) [pin_net [find_inst "$regs.state\[$bit\]\$_DFFE_PP0P_"] Q]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set address($bit) [pin_net [find_inst "$regs.access_address\[$bit\]\$_DFFE_PP_"] Q]
}
set access_write [pin_net [find_inst "$regs.access_write\$_DFFE_PP_"] Q]

proc port_core_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "eco: port $port has [llength $iterms] cell pins, not one buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[[lindex $iterms 0] isInputSignal]} {
    return [pin_net $buffer X]
  }
  return [pin_net $buffer A]
}
set det_valid [port_core_net m_axis_det_tvalid]
set det_ready [port_core_net m_axis_det_tready]
puts "eco: handshake from [$det_valid getName] and [$det_ready getName]"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# NEW REGISTERS
# The database keeps the brackets of a register's name escaped, as synthesis wrote them.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Scan flops from the start, with the reset and scan pins joined at hook-up below.
set flop_master sg13g2_sdfrbpq_1
set eco_cells {}
set transfer_flop [add_cell "$regs.detection_transfer\$_DFF_PP0_" $flop_master [list Q [net_named "$regs.detection_transfer"]]]
set transfer [pin_net $transfer_flop Q]
set count_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [add_cell [escaped "$regs.detections\[$bit\]\$_DFFE_PP0P_"] $flop_master [list Q [net_named [escaped "$regs.detections\[$bit\]"]]]]
  lappend count_flops $flop
  set count($bit) [pin_net $flop Q]
}
set new_flops [concat [list $transfer_flop] $count_flops]

# HANDSHAKE REGISTER
add_cell eco1_transfer_and sg13g2_and2_1 [list A $det_valid B $det_ready X [net_named eco1_net_transfer_next]]
[$transfer_flop findITerm D] connect [find_net eco1_net_transfer_next]
lappend touched_nets $det_valid $det_ready

# DECODE OF WORD 0x005 IN THE DECODE STATE
# DECODE is state 1. Address bits 0 and 2 are 1 and the other ten 0. The state is decoded by
# a gate of its own beside the state registers, whose outputs lie on the read path.
add_cell eco1_decode_state sg13g2_nor2b_1 [list A $state(1) B_N $state(0) Y [net_named eco1_net_decode_state]]
add_cell eco1_select_zero_a sg13g2_nor4_1 [list A $address(1) B $address(3) C $address(4) D $address(5) Y [net_named eco1_net_select_zero_a]]
add_cell eco1_select_zero_b sg13g2_nor4_1 [list A $address(6) B $address(7) C $address(8) D $address(9) Y [net_named eco1_net_select_zero_b]]
add_cell eco1_select_zero_c sg13g2_nor2_1 [list A $address(10) B $address(11) Y [net_named eco1_net_select_zero_c]]
add_cell eco1_select_ones sg13g2_and3_1 [list A $address(0) B $address(2) C [find_net eco1_net_decode_state] X [net_named eco1_net_select_ones]]
add_cell eco1_select sg13g2_and4_1 [list A [find_net eco1_net_select_zero_a] B [find_net eco1_net_select_zero_b] \
  C [find_net eco1_net_select_zero_c] D [find_net eco1_net_select_ones] X [net_named eco1_net_select]]
set select [find_net eco1_net_select]
add_cell eco1_read sg13g2_nor2b_1 [list A $access_write B_N $select Y [net_named eco1_net_read]]
add_cell eco1_clear sg13g2_and2_1 [list A $select B $access_write X [net_named eco1_net_clear]]
set read [find_net eco1_net_read]
set clear [find_net eco1_net_clear]
lappend touched_nets $state(0) $state(1) $access_write
foreach bit [array names address] {
  lappend touched_nets $address($bit)
}

# SATURATING COUNT
# The count rises by one after each registered transfer until all 16 bits are 1. A clear
# loads the registered transfer into bit 0, so a transfer at the clearing edge counts. The
# carries look ahead over groups of four bits, because a ripple through 15 gates took 3.8 ns
# at the slow corner.
for {set group 0} {$group < 4} {incr group} {
  set base [expr {4 * $group}]
  add_cell eco1_full_group_$group sg13g2_nand4_1 [list A $count($base) B $count([expr {$base + 1}]) \
    C $count([expr {$base + 2}]) D $count([expr {$base + 3}]) Y [net_named eco1_net_full_group_$group]]
  set full_group($group) [find_net eco1_net_full_group_$group]
}
add_cell eco1_full sg13g2_nor4_1 [list A $full_group(0) B $full_group(1) C $full_group(2) D $full_group(3) Y [net_named eco1_net_full]]
add_cell eco1_increment sg13g2_nor2b_1 [list A [find_net eco1_net_full] B_N $transfer Y [net_named eco1_net_group_carry_0]]
add_cell eco1_increment_n sg13g2_nand2b_1 [list A_N [find_net eco1_net_full] B $transfer Y [net_named eco1_net_increment_n]]
set increment_n [find_net eco1_net_increment_n]
add_cell eco1_group_carry_1 sg13g2_nor2_1 [list A $full_group(0) B $increment_n Y [net_named eco1_net_group_carry_1]]
add_cell eco1_group_carry_2 sg13g2_nor3_1 [list A $full_group(0) B $full_group(1) C $increment_n Y [net_named eco1_net_group_carry_2]]
add_cell eco1_group_carry_3 sg13g2_nor4_1 [list A $full_group(0) B $full_group(1) C $full_group(2) D $increment_n \
  Y [net_named eco1_net_group_carry_3]]
for {set bit 0} {$bit < 16} {incr bit} {
  set group [expr {$bit / 4}]
  set base [expr {4 * $group}]
  set group_carry [find_net eco1_net_group_carry_$group]
  switch [expr {$bit - $base}] {
    0 { set carry $group_carry }
    1 {
      add_cell eco1_carry_$bit sg13g2_and2_1 [list A $group_carry B $count($base) X [net_named eco1_net_carry_$bit]]
      set carry [find_net eco1_net_carry_$bit]
    }
    2 {
      add_cell eco1_carry_$bit sg13g2_and3_1 [list A $group_carry B $count($base) C $count([expr {$base + 1}]) \
        X [net_named eco1_net_carry_$bit]]
      set carry [find_net eco1_net_carry_$bit]
    }
    3 {
      add_cell eco1_carry_$bit sg13g2_and4_1 [list A $group_carry B $count($base) C $count([expr {$base + 1}]) \
        D $count([expr {$base + 2}]) X [net_named eco1_net_carry_$bit]]
      set carry [find_net eco1_net_carry_$bit]
    }
  }
  add_cell eco1_sum_$bit sg13g2_xor2_1 [list A $count($bit) B $carry X [net_named eco1_net_sum_$bit]]
  set next [net_named eco1_net_count_next_$bit]
  if {$bit == 0} {
    add_cell eco1_count_next_0 sg13g2_mux2_1 [list A0 [find_net eco1_net_sum_0] A1 $transfer S $clear X $next]
  } else {
    add_cell eco1_count_next_$bit sg13g2_nor2b_1 [list A $clear B_N [find_net eco1_net_sum_$bit] Y $next]
  }
  [[lindex $count_flops $bit] findITerm D] connect $next
}

# READ PATH AT THE D PINS
# Each read_data[k] takes its old next state OR (read of word 0x005 AND count[k]), and each
# response bit its old next state AND NOT the decode, which turns DECERR into OKAY there.
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_inst "$regs.read_data\[$bit\]\$_DFFE_PP0P_"]
  set old [pin_net $flop D]
  set new [net_named eco1_net_read_data_next_$bit]
  move_pin [$flop findITerm D] $new
  add_cell eco1_read_data_$bit sg13g2_a21o_1 [list A1 $read A2 $count($bit) B1 $old X $new]
}
foreach bit {0 1} {
  set flop [find_inst "$regs.response\[$bit\]\$_DFFE_PP0P_"]
  set old [pin_net $flop D]
  set new [net_named eco1_net_response_next_$bit]
  move_pin [$flop findITerm D] $new
  add_cell eco1_response_$bit sg13g2_nor2b_1 [list A $select B_N $old Y $new]
}
puts "eco: [llength $eco_cells] cells of logic and registers"

# FIRST PLACES
# Each gate at a D pin starts on its register, and the handshake register and its gate on
# the port buffer of tready. The counter starts at the mean of the
# release's pins that they join. Each decode gate starts at the mean of its own pins, beside
# the address and state registers whose loads it adds to. Legalization spreads them over the
# free sites there.
proc place_on {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set bit 0} {$bit < 16} {incr bit} {
  place_on [find_inst eco1_read_data_$bit] [find_inst "$regs.read_data\[$bit\]\$_DFFE_PP0P_"]
}
foreach bit {0 1} {
  place_on [find_inst eco1_response_$bit] [find_inst "$regs.response\[$bit\]\$_DFFE_PP0P_"]
}
place_on $transfer_flop [driver_of $det_ready]
place_on [find_inst eco1_transfer_and] [driver_of $det_ready]

proc place_at_pins {insts} {
  set x 0.0
  set y 0.0
  set pins 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[[$other getInst] getPlacementStatus] eq "NONE"} continue
        lassign [[$other getInst] getLocation] ox oy
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr pins
      }
    }
  }
  set x [expr {int($x / $pins)}]
  set y [expr {int($y / $pins)}]
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [format {%.1f %.1f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name {eco1_decode_state eco1_select_zero_a eco1_select_zero_b eco1_select_zero_c eco1_select_ones eco1_select
    eco1_read eco1_clear} {
  puts "eco: $name placed from [place_at_pins [list [find_inst $name]]] um"
}
set counter [lmap inst $eco_cells {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  set inst
}]
puts "eco: counter placed from [place_at_pins $counter] um"

# LEGALIZATION
# Start cells are locked, so that only new cells move into free sites.
proc legalize {} {
  global start_insts
  set status {}
  foreach inst $start_insts {
    lappend status [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $start_insts state $status {
    $inst setPlacementStatus $state
  }
}
legalize

# HOOK-UP
# A new register's clock, reset and scan enable join a neighbouring leaf of the same tree
# that has room under the library's fanout limit of 8. The clock root and the reset root are
# never used. Leaf nets are known by their drivers: the clock tree's leaf buffers, the
# buffers that drive the reset pins of the register block and the detection queue, and the
# scan enable tree's last level.
set max_fanout 8
set reach [expr {60 * $dbu}]       ;# farthest leaf driver taken, 60 um

proc loads {net} {
  expr {[llength [$net getITerms]] - 1}
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# Joins each of the flops' PIN to the nearest net of CANDIDATES with room, and returns the
# flops that found none.
proc join_leaves {flops pin candidates} {
  global max_fanout reach
  set left {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set best NULL
    set best_distance $reach
    foreach net $candidates {
      if {[loads $net] >= $max_fanout} continue
      set d [distance [driver_of $net] $x $y]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      lappend left $flop
      continue
    }
    join_pin [$flop findITerm $pin] $best
    lappend ::touched_nets $best
    puts "eco: [$flop getName]/$pin on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver, [loads $best] loads"
  }
  return $left
}

set clock_leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^clkbuf_leaf_[0-9]+_clk$} [$driver getName]]} {
    lappend clock_leaves $net
  }
}

# A leaf's arrival is taken at its first register's clock pin, at the slow corner. The clock
# leaves that a new flop may use are those within 0.15 ns of the mean over all of them, so
# that the handshake register, which sits on a port path, keeps to the arrival that its
# neighbours at the ports have.
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        return [get_property $pin arrival_max_rise]
      }
    }
  }
  return 0
}
set total 0.0
foreach net $clock_leaves {
  set arrival($net) [leaf_arrival $net]
  set total [expr {$total + $arrival($net)}]
}
set mean_arrival [expr {$total / [llength $clock_leaves]}]
set clock_leaves [lmap net $clock_leaves {
  if {abs($arrival($net) - $mean_arrival) > 0.15} continue
  set net
}]
puts "eco: clock leaves within 0.15 ns of the mean arrival [format %.3f $mean_arrival] ns: [llength $clock_leaves]"

# The core reset leaves are the nets that drive reset pins of registers and lead back,
# through buffers and inverters, to the test-mode multiplexer behind the core reset
# synchroniser.
set core_reset_mux {}
foreach iterm [[find_net u_core_reset.u_sync.data_out] getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
    set core_reset_mux [$iterm getInst]
  }
}
proc reset_root {net} {
  for {set level 0} {$level < 40} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [pin_net $driver A]
  }
  return NULL
}
set reset_nets {}
foreach inst $start_insts {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $reset_nets [$iterm getNet]]} continue
  dict set reset_nets [$iterm getNet] [expr {[reset_root [$iterm getNet]] eq $core_reset_mux}]
}
set reset_leaves [dict keys [dict filter $reset_nets value 1]]
set scan_leaves {}
foreach net [$block getNets] {
  if {[string match scan_enable_0_* [$net getName]]} {
    lappend scan_leaves $net
  }
}
puts "eco: [llength $clock_leaves] clock leaves, [llength $reset_leaves] core reset leaves, [llength $scan_leaves] scan enable leaves"

# Leaves with room first, then new leaf drivers of at most eight flops. Each is a copy of
# the nearest leaf driver whose input net has room, and is driven from that net, so that its
# flops see about the arrival of that leaf's, and the polarity is kept.
proc by_position {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
}

proc add_leaves {flops pin leaves kind} {
  global max_fanout
  set left [lsort -command by_position $flops]
  set added 0
  while {[llength $left]} {
    set group [lrange $left 0 [expr {$max_fanout - 1}]]
    set left [lrange $left $max_fanout end]
    set x 0
    set y 0
    foreach flop $group {
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set best NULL
    set best_distance 1e12
    foreach leaf $leaves {
      set sibling [driver_of $leaf]
      set parent [pin_net $sibling A]
      if {[loads $parent] >= $max_fanout} continue
      set d [distance $sibling $x $y]
      if {$d < $best_distance} {
        set best $sibling
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      error "eco: no $kind net with room for a new leaf driver"
    }
    set parent [pin_net $best A]
    set name eco1_${kind}_leaf_[incr added]
    set output [net_named ${name}_net]
    $output setSigType [[[$best findITerm A] getNet] getSigType]
    set output_pin [expr {[[$best getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]
    set buffer [add_cell $name [[$best getMaster] getName] [list $output_pin $output]]
    join_pin [$buffer findITerm A] $parent
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach flop $group {
      [$flop findITerm $pin] connect $output
    }
    if {[$parent isDoNotTouch]} {
      $buffer setDoNotTouch 1
      $output setDoNotTouch 1
    }
    lappend ::touched_nets $parent
    puts "eco: $name drives [llength $group] flops from [$parent getName], beside [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
  }
}

foreach {pin leaves kind} [list CLK $clock_leaves clock RESET_B $reset_leaves reset] {
  set left [join_leaves $new_flops $pin $leaves]
  if {[llength $left]} {
    add_leaves $left $pin $leaves $kind
  }
}

# The scan enable tree was planned at seven loads a leaf, so the new flops get leaves of
# their own rather than one more load on each of many leaves.
add_leaves $new_flops SCE $scan_leaves scan_enable

# SCAN CHAIN
# New flops go into a core chain between two registers beside them, where the first one's Q
# drives the second one's scan input directly. They are threaded from the nearest to the
# first register on to the second. The handshake register lies apart from the counter, by
# the port, so it goes into a chain of its own neighbours.
proc insert_into_chain {flops} {
  global start_insts
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set best {}
  set best_distance 1e12
  foreach inst $start_insts {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set previous [driver_of [$scan_in getNet]]
    if {$previous eq "NULL" || [$previous findITerm SCD] eq "NULL"} continue
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [[pin_net $previous CLK] getName]]} continue
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [[pin_net $inst CLK] getName]]} continue
    set d [expr {[distance $previous $x $y] + [distance $inst $x $y]}]
    if {$d < $best_distance} {
      set best [list $previous $inst [$scan_in getNet]]
      set best_distance $d
    }
  }
  lassign $best chain_from chain_to chain_net
  set order {}
  set remaining $flops
  lassign [$chain_from getLocation] px py
  while {[llength $remaining]} {
    set nearest [lindex $remaining 0]
    foreach flop $remaining {
      if {[distance $flop $px $py] < [distance $nearest $px $py]} {
        set nearest $flop
      }
    }
    lappend order $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    lassign [$nearest getLocation] px py
  }
  set scan_net $chain_net
  foreach flop $order {
    [$flop findITerm SCD] connect $scan_net
    set scan_net [pin_net $flop Q]
  }
  move_pin [$chain_to findITerm SCD] $scan_net
  puts "eco: [llength $order] flops into the chain between [$chain_from getName] and [$chain_to getName]:\
    [join [lmap flop $order { $flop getName }] { }]"
}
insert_into_chain $count_flops
insert_into_chain [list $transfer_flop]
legalize


# REPAIR
# Fanout, slew and capacitance now, with the release's cells kept as they are, so that
# repair buffers the new nets and sizes only new cells. The release's nets keep their extracted parasitics, but
# the new nets have none until they are routed, so timing is repaired after detailed routing.
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_checks -corner slow -path_delay max -fields {cap slew fanout}
foreach inst $start_insts {
  $inst setDoNotTouch 1
  odb::dbIntProperty_create $inst eco_start 1
}
repair_design
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach inst [concat $start_insts $eco_cells] {
  set known([$inst getName]) 1
}
set repaired {}
foreach inst [$block getInsts] {
  if {[info exists known([$inst getName])]} continue
  lappend repaired $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
puts "eco: repair added [llength $repaired] cells"
legalize
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# ROUTING OF THE TOUCHED NETS
# Every net whose pins changed loses its wires, so that the incremental route and the
# detailed router route it whole.
set destroyed 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed touched nets removed"
global_route -end_incremental
write_db $::env(ECO_RESULTS)/eco_1_patch.odb
