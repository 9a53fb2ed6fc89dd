set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_db $::env(ROUTABILITY_DB)
source $::env(FLOW_FLOORPLAN)/floorplan_data.tcl

# GLOBAL ROUTE OF A COPY
# check_routability is the router's own command, so this script stands here.
# The flow's layers and adjustment, without timing; the design itself is left as it is.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
puts "routability: [expr {[check_routability -allow_congestion -report_file $::env(ROUTABILITY_REPORT)] ? "routes" : "overflows"}]"
