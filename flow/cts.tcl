set out $::env(FLOW_OUT)
set design_db $::env(FLOW_PLACE)/placed.odb
source flow/session.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK CELLS
# LVT buffers throughout the tree. With its own choice of RVT buffers the builder's tree reached 460 ps
# at SS, over the 380 ps limit.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]

# BAND BETWEEN THE BANK ROWS
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_south [$die yMin]
set band_north [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } else {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
}
set band_south [expr {$band_south / double($dbu) + [lindex $row_halo 1]}]
set band_north [expr {$band_north / double($dbu) - [lindex $row_halo 1]}]

# SINKS OF clk_core
# The register clock pins and the clock gates hang on the port's net. Each macro is clocked through a
# clock gate of its own, so its pin stays on that gate's net: the builder balances the gate like any
# other. With the macro pins taken off during the build, the gates were balanced as empty leaves and
# the macros were clocked over 200 ps after the registers.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set sink_xs [lmap sink $sinks {lindex $sink 1}]
set west [tcl::mathfunc::min {*}$sink_xs]
set east [tcl::mathfunc::max {*}$sink_xs]
set centre_x [expr {($west + $east) / 2}]
set centre_y [expr {($band_south + $band_north) / 2}]
puts "clock tree: [llength $sinks] sinks on clk_core, band $band_south to $band_north um, centre $centre_x $centre_y"

proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# TRUNK AND ROOT
# The pin stands above the north bank row, where no buffer can be placed, so the trunk runs unbuffered
# over the bank to the root at the band's north edge.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
lassign [add_clock_buffer clk_core_root $trunk_master $pin_x $band_north $port_net] root root_net

# H LEVEL
# The root drives one H over the band, whose four taps stand at the centres of its quadrants.
set taps {}
foreach dx {-1 1} {
  foreach dy {-1 1} {
    set x [expr {$centre_x + $dx * ($east - $west) / 4}]
    set y [expr {$centre_y + $dy * ($band_north - $band_south) / 4}]
    set index [llength $taps]
    lassign [add_clock_buffer clk_core_tap_$index $trunk_master $x $y $root_net] tap tap_net
    lappend taps [list $tap $tap_net $x $y]
  }
}

# SINKS TO TAPS
foreach sink $sinks {
  lassign $sink iterm x y
  set nearest {}
  foreach tap $taps {
    set distance [expr {abs($x - [lindex $tap 2]) + abs($y - [lindex $tap 3])}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $tap 1]]
    }
  }
  $iterm connect [lindex $nearest 1]
}
foreach tap $taps {
  puts "clock tree: [[lindex $tap 0] getName] at [format {%.1f %.1f} [lindex $tap 2] [lindex $tap 3]], [llength [[lindex $tap 1] getITerms]] pins"
}

# TRUNK WIRES
# Double spacing keeps neighbours off the unbuffered trunk and the H. The layers' width tables leave no
# double width for them (the router would draw it at the least width), so the width stays.
create_ndr -name clock_trunk -spacing *2
foreach net [list $port_net $root_net] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE BUILDER
# The trunk, root and taps are kept as placed. Below the taps the builder balances every leaf net,
# gated ones included, and adds buffers under clock gates with large groups. clk_apb gets its own tree.
set_dont_touch [list [$port_net getName] [$root_net getName] [$root getName]]
foreach tap $taps {
  set_dont_touch [[lindex $tap 0] getName]
}
clock_tree_synthesis -buf_list $clock_buffers {*}$flow_tree_options
detailed_placement

# LOADS BELOW CLOCK GATES
set largest 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set largest [expr {max($largest, $loads)}]
  }
}
puts "clock tree: a clock gate drives at most $largest pins"

# CONSTRAINTS WITH THE BUILT TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach mode {func shift} {
  puts "constraints: reading constraints/$mode.sdc"
  read_sdc -mode $mode constraints/$mode.sdc
  puts "constraints: end"
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_scenes tree

# REPAIR IN BOTH MODES AT SS AND FF
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 {*}$flow_hold_options
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes repaired
report_design_area
report_cts -out_file $out/cts.txt
report_clock_latency -clocks clk_core
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/worst_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_db $out/cts.odb
write_def $out/cts.def
