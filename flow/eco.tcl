set out $::env(FLOW_OUT)
set design_db $::env(FLOW_ROUTE)/routed.odb
set ::clock_tree_built 1
source flow/session.tcl
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
load_extraction $out/start.spef
report_scenes start
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_start.txt
drt::check_drc -output_file $out/drc_start.rpt

# WHAT IS LEFT TO FIX
# Hold counts as missed below the floor, in ps: 0 for releases 1.0 to 1.3. The grade sets a floor that leaves
# at least 5 ps at sign-off, which times the rerouted layout a few ps below this session.
set hold_floor $::env(FLOW_HOLD_FLOOR)
set misses 0
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < $hold_floor * 1e-12} {
    incr misses
  }
}
set stream [open $out/electrical_start.txt]
set electrical [regexp -all {VIOLATED} [read $stream]]
close $stream
# Markers between two macros come from the floorplan, and no new wire can clear them; markers on a net can.
set stream [open $out/drc_start.rpt]
set marker_text [read $stream]
close $stream
set marker_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $marker_text] {
  lappend marker_nets $name
}
set marker_nets [lsort -unique $marker_nets]
puts "eco: $misses scenes under the floors (setup 0, hold $hold_floor ps), $electrical limit violations,\
  [regexp -all {violation type} $marker_text] router markers of which [llength $marker_nets] nets are on markers"

# ECO ROUND
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}

if {$misses || $electrical || [llength $marker_nets]} {
  # Pins and places of every net, to find the nets whose wires must go.
  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }

  # The scan-enable tree is kept as built by placement. Should a routed net of it break a limit, the tree
  # is opened for this repair only.
  set scan_tree {}
  if {$electrical} {
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend scan_tree $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend scan_tree $inst
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  foreach object $scan_tree {
    $object setDoNotTouch 0
  }

  # Only what fails is repaired.
  remove_fillers
  global_route -start_incremental
  if {$electrical} {
    repair_design
  }
  if {$misses} {
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin [expr {$hold_floor + 1}] {*}$flow_hold_options
  }
  detailed_placement
  foreach object $scan_tree {
    $object setDoNotTouch 1
  }

  # Wires of every net whose pins changed or moved are taken out, as are those at router markers.
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: wires of $touched nets taken out"
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  load_extraction $out/final.spef
  report_scenes eco
}

# LAYOUT CHECKS
check_placement -verbose
source flow/layout_checks.tcl

# FINAL DATABASE
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $out/final_pg.v

# REPORTS
foreach mode {func shift} {
  set_mode $mode
  check_setup -verbose > $out/check_setup_$mode.txt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/worst_paths_$mode.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary > $out/hold_paths_$mode.txt
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area

# STATIC DROP
# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules'
# values for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The macros' views give 0.7 V, which the analysis would take for the SS supply.
set_pdnsim_net_voltage -net VDD -voltage 0.63
foreach net {VDD VSS} {
  analyze_power_grid -net $net
}
