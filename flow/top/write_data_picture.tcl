source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# WRITE DATA NET
# The register's output nets and the nets behind their buffers and inverters, with those
# cells, over the bank quadrant.
proc follow {net} {
  lappend ::nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    lappend ::insts $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        follow [$output getNet]
      }
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set insts {}
set nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_hub\.bank_write_data\\?\[[0-9]+\\?\]} [$inst getName]] && [[$inst getMaster] getName] in $scan_masters} {
    lappend insts $inst
    follow [[$inst findITerm Q] getNet]
  }
}
set flops [llength [lsearch -all -inline -regexp [lmap inst $insts { $inst getName }] {^u_hub\.}]]
if {$flops != 20} {
  error "$flops flops in the write data register, not 20"
}

# Highlighting does not show in the saved image, so the session drops every other cell
# and wire, and only the macros remain beside the register, its buffers and their nets.
set kept {}
foreach object [concat $insts $nets] {
  dict set kept $object 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept $inst]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $kept $net] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The bank quadrant.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set margin 20
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
puts [format "write data picture: %d flops, %d buffers, %d nets in %.1f %.1f %.1f %.1f um" $flops \
  [expr {[llength $insts] - $flops}] [llength $nets] {*}$area]
