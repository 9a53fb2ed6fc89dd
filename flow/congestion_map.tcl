source build/kit/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
source $::env(FLOW_FLOORPLAN)/floorplan_data.tcl

# GLOBAL ROUTE
# The flow's layers and the quarter of each layer that it holds back for the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion

# The heat map exists only in a session with the GUI, which draws nothing offscreen, so its cells are
# written out and drawn by congestion_map.py.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
