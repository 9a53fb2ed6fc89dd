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
