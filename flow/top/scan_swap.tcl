source [file join [file dirname [info script]] open.tcl]

read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

# SWAP FLOPS
# Each of the top's own flops becomes its scan twin under the same name and on the same nets.
# The tiles are hardened with their chains inside. Scan data inputs stay open until the
# chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} continue
  set twin [$db findMaster [dict get $scan_twins [$master getName]]]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable
  incr swapped
}
puts "scan swap: $swapped flops"

# SAVE
write_db $::env(RESULTS_DIR)/2_2_scan.odb
