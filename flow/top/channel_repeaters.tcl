# Moves every buffer and inverter that repair left in one bank pin channel, but that carries
# a signal of the other channel's banks, to the same place in that channel. Repair puts the
# repeaters of the upper banks' read data where their Steiner trees cross the lower channel,
# and their wires then leave through its mouth with the lower banks' own.
proc move_foreign_repeaters {} {
  set block [ord::get_db_block]

  # CHANNELS
  set channels {}
  foreach {lower upper} {0 1 2 3} {
    set bottom [tcl::mathfunc::max {*}[lmap bank {0 1 2 3} { [[$block findInst "g_bank\[[expr {4 * $lower + $bank}]\].u_bank.u_macro"] getBBox] yMax }]]
    set top [tcl::mathfunc::min {*}[lmap bank {0 1 2 3} { [[$block findInst "g_bank\[[expr {4 * $upper + $bank}]\].u_bank.u_macro"] getBBox] yMin }]]
    lappend channels [list $bottom $top]
  }
  set east [tcl::mathfunc::max {*}[lmap bank {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    [[$block findInst "g_bank\[$bank\].u_bank.u_macro"] getBBox] xMax }]]

  # REPEATERS
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    if {$x >= $east} continue
    set here -1
    foreach channel $channels index {0 1} {
      lassign $channel bottom top
      if {$y >= $bottom && $y < $top} {
        set here $index
      }
    }
    if {$here < 0} continue
    set bank [repeater_bank $inst]
    if {$bank eq "" || $bank / 8 == $here} continue
    set offset [expr {$y - [lindex $channels $here 0]}]
    $inst setLocation $x [expr {[lindex $channels [expr {$bank / 8}] 0] + $offset}]
    incr moved
  }
  puts "channel repeaters: $moved moved to their banks' channel"
}

# The bank whose signal a buffer or inverter carries: that of the register or macro that
# drives it through other buffers, else that of the registers and macros that it alone
# reaches, if they all lie on one channel. Write data and other broadcasts belong to none.
proc repeater_bank {inst} {
  set current $inst
  for {set depth 0} {$depth < 30} {incr depth} {
    set input [$current findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      set current $driver
      continue
    }
    if {[regexp {g_bank\\?\[(\d+)\\?\]} [$driver getName] -> bank]} {
      return $bank
    }
    break
  }

  set banks {}
  set frontier [list $inst]
  for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach output [$current getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
            lappend next $load
          } elseif {[regexp {g_bank\\?\[(\d+)\\?\]} [$load getName] -> bank]} {
            dict set banks [expr {$bank / 8}] $bank
          } else {
            return ""
          }
        }
      }
    }
    set frontier $next
  }
  if {[dict size $banks] == 1} {
    return [lindex [dict values $banks] 0]
  }
  return ""
}
