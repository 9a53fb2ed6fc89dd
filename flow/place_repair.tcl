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
read_db $::env(FLOW_START)/placed.odb
source $::env(FLOW_FLOORPLAN)/floorplan_data.tcl
read_sdc constraints/func.sdc
source $kit_set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDFL*_ASAP7_75t_*
}

# SETUP REPAIR ON PLACEMENT WIRES
# Synthesis leaves single weak drivers on a few wide selects, such as each lane's ready select into its
# buffer tree, which placement alone never sizes. They are sized here, before the tree.
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 10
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_db $out/placed.odb
write_def $out/placed.def
