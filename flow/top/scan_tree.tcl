# SCAN ENABLE TREE
# The scan enable is built as a planned tree. The loads are cut in halves along the longer
# side of their box until at most a fanout's worth remains, one buffer drives each group
# from its centroid, and the same is done to those buffers until a fanout or fewer are left
# for the port. The flow asks for seven, since global routing puts an antenna diode beside
# each tile's scan_en pin, and the kit's limit is eight. Buffers grow a size a level, and the tree is kept from repair, which otherwise
# downsized it and strung it into 34 levels of small buffers.
proc split_groups {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $entries]

  # Halves keep whole groups of eight where they can, so that few groups run short.
  set groups [expr {([llength $entries] + $size - 1) / $size}]
  set middle [expr {($groups / 2) * [llength $entries] / $groups}]
  concat [split_groups [lrange $sorted 0 [expr {$middle - 1}]] $size] [split_groups [lrange $sorted $middle end] $size]
}

proc build_scan_tree {net fanout masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }

  set level 0
  set buffers 0
  set kept {}
  while {[llength $loads] > $fanout} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    foreach group [split_groups $loads $fanout] {
      set x 0
      set y 0
      foreach entry $group {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name "scan_enable_${level}_[incr buffers]"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $output
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend kept $buffer $output
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
    incr level
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "scan_en tree: $buffers buffers in $level levels below the port"
}
