source build/kit/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply rails and straps would cover the cells, so every metal layer is hidden and only the cell
# outlines, macros and pins are drawn.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
lappend options -display_option [list "Misc/Instances/Names" false]
save_image -resolution 0.2 {*}$options $::env(PICTURE_PNG)
