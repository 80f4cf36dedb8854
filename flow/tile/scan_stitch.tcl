# SCAN FLOPS BY PLACE
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]

# CHAIN ORDER
# Chain i takes the i-th horizontal band of flops from the bottom, as many flops as the
# others. Its band is cut into an odd number of strips, each about 25 um high, walked west
# to east and back, so that the chain leaves its band on the east side near scan_out[i].
set count [llength $flops]
set dbu [$block getDbUnitsPerMicron]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set height [expr {double([lindex $band end 2] - [lindex $band 0 2]) / $dbu}]
  set strips [expr {max(1, int($height / 25.0))}]
  if {$strips % 2 == 0} {
    incr strips -1
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $band [expr {$strip * [llength $band] / $strips}] [expr {($strip + 1) * [llength $band] / $strips - 1}]]
    set part [lsort -integer -index 1 [expr {$strip % 2 ? "-decreasing" : "-increasing"}] $part]
    lappend order {*}[lmap entry $part { lindex $entry 0 }]
  }
  lappend chains $order
}

# STITCH
# The last flop of each chain drives scan_out[i] in place of the tie cell that synthesis
# put on the port.
set enable [$block findNet scan_en]
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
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
    set driver [$iterm getInst]
    foreach pin [[$driver getMaster] getMTerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getIoType] eq "INPUT"} {
        error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
      }
    }
    odb::dbInst_destroy $driver
  }
  $port connect $previous
  odb::dbNet_destroy $tied
  lappend report [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" $chain [llength [lindex $chains $chain]] $chain $chain]
}
puts [join $report \n]
