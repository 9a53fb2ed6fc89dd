# scan_en reaches every SE pin and clock gate, but is held constant in both modes, so timing repair would
# either leave it alone or buffer it for a timing it does not have. A tree is built here by location: sinks are
# split along the longer side into groups of at most max_fanout pins, each group gets a buffer at its centre, and
# the buffers are grouped the same way. The tree is kept as built; placement moves its buffers.
# The Liberty slew limit of 320 ps binds here, not the shift clock. With 48 pins a leaf, and 48 leaf
# buffers on a trunk net, 185 pins reached 340 to 396 ps at SS on the extracted layout, so a leaf now
# drives 24 SE pins and a trunk buffer 16 leaves.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout 24
set trunk_fanout 16
set leaf_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_buffer [$db findMaster BUFx8_ASAP7_75t_R]

proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 3 $points]]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $limit] [split_groups [lrange $sorted $cut end] $limit]]
}

proc pin_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A rebuild after placement names the net below the port buffer as the root.
if {![info exists scan_enable_root]} {
  set scan_enable_root [[$block findBTerm scan_en] getNet]
}
set root $scan_enable_root
set points {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend points [pin_point $iterm]
  }
}
set sinks [llength $points]

set level 0
set buffers 0
set tree {}
while {[llength $points] > [expr {$level == 0 ? $leaf_fanout : $trunk_fanout}]} {
  set next {}
  set index 0
  set master [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]
  set max_fanout [expr {$level == 0 ? $leaf_fanout : $trunk_fanout}]
  foreach group [split_groups $points $max_fanout] {
    # Nets and buffers get different names, since a netlist writer and the parasitics
    # reader treat a net named like an instance as that instance.
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $net
    }
    [$buffer findITerm A] connect $root
    lappend next [pin_point [$buffer findITerm A]]
    lappend tree $buffer $net
    incr index
    incr buffers
  }
  set points $next
  incr level
}
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "scan_enable_tree: $sinks sinks, $buffers buffers in $level levels"
