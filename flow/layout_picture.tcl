source build/kit/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CLOCK TREE, MACROS AND PIN EDGES
# The signal wires would cover the clock tree, so they are dropped in this session only. Their nets stay,
# and with them the markers of the block's pins on the west, east and north edges.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# SPARE CLUSTERS
# Each cluster of spare cells is marked by a shape on M8, which carries no signal, drawn 2 um tall so that
# it shows at this scale. A cluster whose spares drive a net gets a taller mark on M9 as well. The shapes
# live in this session only.
set block [ord::get_db_block]
set clusters [dict create]
set used [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(x\d+_y\d+)_} [$inst getName] - cluster]} {
    set box [$inst getBBox]
    dict lappend clusters $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_* [[$iterm getNet] getName]]} {
        dict set used $cluster 1
      }
    }
  }
}
if {[dict size $clusters]} {
  set marks [odb::dbSWire_create [odb::dbNet_create $block spare_cluster_marks] ROUTED]
  set layer [[ord::get_db_tech] findLayer M8]
  set half_height [$block getDbUnitsPerMicron]
  dict for {cluster corners} $clusters {
    set xs [concat {*}[lmap {x1 y1 x2 y2} $corners {list $x1 $x2}]]
    set y [expr {[lindex $corners 1] + [$block getDbUnitsPerMicron] / 8}]
    odb::dbSBox_create $marks $layer [tcl::mathfunc::min {*}$xs] [expr {$y - $half_height}] \
      [tcl::mathfunc::max {*}$xs] [expr {$y + $half_height}] STRIPE
    if {[dict exists $used $cluster]} {
      odb::dbSBox_create $marks [[ord::get_db_tech] findLayer M9] [tcl::mathfunc::min {*}$xs] \
        [expr {$y - 2 * $half_height}] [tcl::mathfunc::max {*}$xs] [expr {$y + 2 * $half_height}] STRIPE
    }
  }
}

set options {}
foreach {control visible} {
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 0.45 {*}$options $::env(PICTURE_PNG)
