set block [ord::get_db_block]

# The port whose clock reaches this clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set cell [$driver getInst]
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        return [clock_port $input]
      }
    }
  }
  error "scan stitch: no clock port behind [[$iterm getInst] getName]"
}

# SCAN FLOPS BY DOMAIN
set domains {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domains [clock_port [$inst findITerm CLK]] $entry
}
if {[dict size $domains] != 2} {
  error "scan stitch: flops on clocks other than clk and cfg_clk: [dict keys $domains]"
}

# SYNCHRONISERS
# A synchroniser's first stage may feed its second stage and nothing else, so each first
# stage is followed in its chain by its own second stage, and no chain ends on it.
set next_stage {}
foreach pattern $synchroniser_first_stages {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ni $scan_masters} {
      error "scan stitch: [$inst getName] does not feed one flop"
    }
    dict set next_stage $inst [lindex $loads 0]
  }
}
if {[dict size $next_stage] != [llength $synchroniser_first_stages]} {
  error "scan stitch: found [dict size $next_stage] synchroniser first stages"
}

# CHAIN ORDER
# The flops of a domain are cut by height into one band for each chain, with equal counts.
# Each band is walked in an even number of strips of equal height, about 50 um, west to east
# and back, so that the chain starts and ends near its pins on the west edge.
proc band_order {band dbu} {
  set bottom [lindex $band 0 2]
  set height [expr {[lindex $band end 2] - $bottom + 1}]
  set strips [expr {max(2, 2 * int(double($height) / $dbu / 100.0))}]
  set parts [lrepeat $strips {}]
  foreach entry $band {
    set strip [expr {([lindex $entry 2] - $bottom) * $strips / $height}]
    lset parts $strip [linsert [lindex $parts $strip] end $entry]
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lsort -integer -index 1 [expr {$strip % 2 ? "-decreasing" : "-increasing"}] [lindex $parts $strip]]
    lappend order {*}[lmap entry $part { lindex $entry 0 }]
  }
  return $order
}

# Moves each second stage behind its first stage.
proc keep_pairs {order next_stage} {
  set seconds [dict values $next_stage]
  set paired {}
  foreach inst $order {
    if {$inst in $seconds} continue
    lappend paired $inst
    if {[dict exists $next_stage $inst]} {
      lappend paired [dict get $next_stage $inst]
    }
  }
  return $paired
}

set dbu [$block getDbUnitsPerMicron]
set chains {}
foreach {domain numbers} [list clk $core_chains cfg_clk [list $config_chain]] {
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  set count [llength $flops]
  set order {}
  set ends {}
  for {set index 0} {$index < [llength $numbers]} {incr index} {
    set band [lrange $flops [expr {$index * $count / [llength $numbers]}] [expr {($index + 1) * $count / [llength $numbers] - 1}]]
    lappend order {*}[band_order $band $dbu]
    lappend ends [llength $order]
  }
  set order [keep_pairs $order $next_stage]
  set first 0
  foreach number $numbers end $ends {
    set last [expr {$end - 1}]
    if {[dict exists $next_stage [lindex $order $last]]} {
      incr last
    }
    if {$number == [lindex $numbers end]} {
      set last [expr {[llength $order] - 1}]
    }
    dict set chains $number [lrange $order $first $last]
    set first [expr {$last + 1}]
  }
}

# STITCH
# The last flop of each chain drives scan_out[i]. Synthesis ties the RTL's zero to these
# ports, possibly several on one tie cell, so each port leaves that net on its own and the
# tie cell goes once it drives nothing.
set enable [$block findNet scan_en]
set report {}
dict for {chain members} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    if {[[$inst findITerm SCE] getNet] ne $enable} {
      error "scan stitch: [$inst getName] has its scan enable on another net"
    }
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
    }
  }
  $port disconnect
  $port connect $previous
  set loads [llength [$tied getBTerms]]
  foreach iterm [$tied getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {!$loads} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  lappend report [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" $chain [llength $members] $chain $chain]
}
puts [join $report \n]
