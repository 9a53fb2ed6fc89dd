source build/kit/kit.tcl
source $::env(PATH_VIEWS)
set corner $::env(PATH_CORNER)

# DESIGN
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $timing_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}
read_def $::env(PATH_DEF)

# CONSTRAINTS AND PARASITICS
# The layout's one extraction serves every corner: the kit has a single set of extraction rules.
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)

# WORST PATHS
set out $::env(PATH_OUT)
set check $::env(PATH_CHECK)
set fields {input_pin slew cap fanout}
report_checks -path_delay $check -group_path_count 10 -sort_by_slack -fields $fields -digits 1 > $out/worst.rpt

# UNITS BY NAME
set apb {}
set scheduler {}
set crossbar {}
set bank_read {}
set other {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(u_apb_bridge|u_register_file)\.} $name]} {
    lappend apb $cell
  } elseif {[regexp {^u_scheduler\.} $name]} {
    lappend scheduler $cell
  } elseif {[regexp {^u_crossbar\.} $name]} {
    lappend crossbar $cell
  } elseif {[regexp {^g_port\[\d\]\.u_port\.g_bank\[\d\]\.(u_ram\.u_macro$|u_control\.read_register\[)} $name]} {
    lappend bank_read $cell
  } else {
    lappend other $cell
  }
}
puts "path_report: registers apb [llength $apb] scheduler [llength $scheduler] crossbar [llength $crossbar]\
  bank_read [llength $bank_read] other [llength $other]"

set port_inputs [get_ports {port0_* port1_* port2_* port3_* port4_* port5_* port6_* port7_*}]
set lane_ready [get_ports {lane0_ready lane1_ready}]
set lane_outputs [get_ports -filter "direction == output" {lane0_* lane1_*}]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set other_inputs [get_ports {scan_in* rst_core_n rst_apb_n}]
set other_outputs [get_ports scan_out*]

# GROUPS
# Each group is the union of a few queries. Where two groups' queries share a path, the Python reader
# places it by its start and end point names.
proc report_group {group args} {
  global check fields out
  report_checks -path_delay $check -group_path_count 3 -sort_by_slack -fields $fields -digits 1 {*}$args \
    >> $out/group_$group.rpt
}
report_group port_inputs -from $port_inputs
report_group bank_read -from $bank_read
report_group bank_read -to $crossbar
report_group bank_read -from $crossbar
# The scheduler's own queries leave out the register file and APB ends, whose paths go to the apb group,
# so that its worst paths are not all taken by them.
report_group scheduler -from $scheduler -to [concat $scheduler $crossbar $bank_read $other $other_outputs]
report_group scheduler -from [concat $scheduler $crossbar $bank_read $other $other_inputs] -to $scheduler
report_group lane_ports -from $lane_ready
report_group lane_ports -to $lane_outputs
report_group apb -from [concat $apb $apb_inputs]
report_group apb -to [concat $apb $apb_outputs]
report_group other -from [concat $other $other_inputs] -to [concat $other $bank_read $other_outputs]
puts "path_report: done"
