set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl

# DESIGN AND CONSTRAINTS
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_FLOORPLAN)/floorplan.odb
source $::env(FLOW_FLOORPLAN)/floorplan_data.tcl
read_sdc constraints/func.sdc
source $kit_set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# CELL CHOICE
# As in synthesis: no flop without a scan twin, no latch, no smallest drive.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDFL*_ASAP7_75t_*
}

# FIRST PLACEMENT AND SCAN CHAINS
# This placement only gives the flops a location to order the chains by. Cells fill about half of the rows,
# so a target density of 0.65 lets each slice gather beside its banks and still leaves room for repair.
global_placement -density 0.65
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density 0.65

# REPAIR AND LEGALIZATION
# North-edge pins sit above the bank row, so their port buffers land far from where repair first saw them;
# a second repair after legalization catches the slew that this adds.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/worst_paths.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format summary > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_db $out/placed.odb
write_def $out/placed.def
