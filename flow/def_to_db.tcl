source build/kit/kit.tcl

# DATABASE FROM A DEF
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
