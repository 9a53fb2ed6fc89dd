set out $::env(FLOW_OUT)
set design_db $::env(FLOW_CTS)/cts.odb
set ::clock_tree_built 1
source flow/session.tcl
set period 900.9                   ;# clk_core, ps

# GLOBAL ROUTE
# A quarter of each layer is held back for the detailed router, as the platform does. Without
# -allow_congestion the route stops here on overflow, before any time goes into detailed routing.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 2 {*}$flow_hold_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global_repaired

# Detailed routing starts only with setup within 2% of the period and hold within 5 ps at every scene.
# What is left goes to the repair on extracted wires.
foreach scene [sta::scenes] {
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  if {$setup < -0.02 * $period || $hold < -5} {
    error "route: [$scene name] misses on global routes (setup [format %.1f $setup] ps, hold [format %.1f $hold] ps)"
  }
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check can only find nothing; it runs to show it.
puts "antenna violations: [check_antennas -report_file $out/antenna.txt]"

# DECAPS AND FILLERS
# Decaps carry first-metal shapes, so every row is filled before detailed routing and the router sees
# them. The largest decap that fits goes first, and fillers close the gaps that no decap fits.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# LAYOUT CHECKS
source flow/layout_checks.tcl

# ROUTED DATABASE
# Written before extraction, which drops the router's patches.
write_db $out/routed.odb
write_def $out/routed.def
write_verilog -remove_cells $physical_cells $out/routed.v

# TIMING ON EXTRACTED WIRES
load_extraction $out/routed.spef
report_scenes routed
foreach mode {func shift} {
  set_mode $mode
  check_setup -verbose > $out/check_setup_$mode.txt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/worst_paths_$mode.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary > $out/hold_paths_$mode.txt
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_latency -clocks clk_core
report_design_area
