set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl
source build/timing_views/views.tcl
source $::env(FLOW_FLOORPLAN)/floorplan_data.tcl

# LIBRARIES
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
# Both corners share one session, and each scene below takes its own corner's cells. The clock gates come
# from the timing views, which let a gate held open by scan_en pass the clock.
foreach lib [concat $timing_libs(SS) $timing_libs(FF) $kit_macro_libs] {
  read_liberty $lib
}

# DESIGN
read_db $design_db

# MODES AND SCENES
# The markers around each reading let the route check find constraints that match nothing.
foreach mode {func shift} {
  puts "constraints: reading constraints/$mode.sdc"
  read_sdc -mode $mode constraints/$mode.sdc
  puts "constraints: end"
}
foreach mode {func shift} {
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $timing_libs($corner) $kit_macro_libs]
  }
}

# WIRES AND LAYERS
# Clock wires are estimated on M5, where the tree is routed, and not with the platform's 51 ohm/um average.
source $kit_set_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# TOOL SETTINGS
# Options that only the tool in use knows come from its hook file.
set flow_hold_options {}
set flow_tree_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# CELL CHOICE
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDFL*_ASAP7_75t_*
}

# FILL AND PHYSICAL CELLS
# Both flavours are offered, so each gap takes the implant of the cells beside it.
set fill_cells {}
foreach flavour {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L]

# PARASITICS OF THE ROUTED WIRES
# Extraction hands nothing to the timer by itself: it goes through a SPEF file, read for every scene.
proc load_extraction {spef} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $spef
  read_spef $spef
}

# SLACK OF EACH SCENE
proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [format %.2f [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
      lappend figures [format %.2f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    puts "slack $stage [$scene name] setup_wns [lindex $figures 0] setup_tns [lindex $figures 1] hold_wns [lindex $figures 2] hold_tns [lindex $figures 3]"
  }
}
