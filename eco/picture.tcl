source flow/top/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# NEW CELLS
# The ECO's cells are highlighted over the west side of the top, where they were placed.
# Highlighting needs the graphical build, run offscreen.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![string match u_regs.detection* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
set margin 120
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_regs.detection* -highlight 0
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(PICTURE_FILE)
puts "eco picture: [llength $xs] cells in [join $area { }] um"
exit
