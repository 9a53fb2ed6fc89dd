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

# OLD TREE
# The scan enable tree is grouped by the first placement, before timing-driven placement spreads its leaves.
# At this density some leaves then span 140 um, and their SE pins miss the 320 ps slew limit at SS, so the
# tree is taken down and grouped again by where its sinks stand now.
set block [ord::get_db_block]
set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_en_buffer_*]
set tree_nets {}
set root ""
foreach name $buffers {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  if {![string match scan_en_net_* [$input getName]]} {
    set root $input
  }
  lappend tree_nets [[$inst findITerm Y] getNet]
}
if {$root eq ""} {
  error "scan_enable_rebuild: no scan enable tree"
}
foreach name $buffers {
  [$block findInst $name] setDoNotTouch 0
}
foreach net $tree_nets {
  $net setDoNotTouch 0
}
set moved 0
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {![string match scan_en_buffer_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $root
      incr moved
    }
  }
}
foreach name $buffers {
  odb::dbInst_destroy [$block findInst $name]
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
puts "scan_enable_rebuild: [llength $buffers] buffers removed, $moved sinks back on [$root getName]"

# NEW TREE
set scan_enable_root $root
source flow/scan_enable_tree.tcl
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_db $out/placed.odb
write_def $out/placed.def
