set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl

# DESIGN
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design tephra_ebuf
source $out/floorplan_data.tcl

# OUTLINE AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $kit_tracks

# MACROS
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# PINS
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# TAPS
# Row pieces under 14 um would get no tap, so they are removed; the pin channels go with them.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1] -row_min_width $min_row_width

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
source flow/scan_swap.tcl
global_connect

write_db $out/floorplan.odb
write_def $out/floorplan.def
