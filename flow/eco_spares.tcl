set out $::env(FLOW_OUT)
set design_db $::env(FLOW_START)/final.odb
set ::clock_tree_built 1
source flow/session.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START
read_spef $::env(FLOW_START)/final.spef
report_scenes start

proc stop {message} {
  puts "spares: STOP $message"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# CLUSTER
# One row of cells, west to east, the same in every cluster. Each input names the tie cell that holds it.
set cluster_cells {
  inv_0   INVx1_ASAP7_75t_R   inverter   high
  inv_1   INVx2_ASAP7_75t_L   inverter   high
  buf_0   BUFx4f_ASAP7_75t_R  buffer     low
  nand2_0 NAND2x1_ASAP7_75t_R nand2      high
  nand2_1 NAND2x1_ASAP7_75t_L nand2      high
  tiehi_0 TIEHIx1_ASAP7_75t_R tie-high   -
  nor2_0  NOR2x1_ASAP7_75t_R  nor2       low
  nor2_1  NOR2x1_ASAP7_75t_R  nor2       low
  aoi22_0 AOI22x1_ASAP7_75t_R aoi22      low
  tielo_0 TIELOx1_ASAP7_75t_R tie-low    -
  oai22_0 OAI22x1_ASAP7_75t_R oai22      high
  xor2_0  XOR2x2_ASAP7_75t_R  xor2       low
  flop_0  SDFHx1_ASAP7_75t_R  scan-flop  low
}
set cluster_width 0
foreach {suffix master_name function tie} $cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "no cell $master_name"
  }
  incr cluster_width [$master getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts "spares: cluster of [expr {[llength $cluster_cells] / 4}] cells, [um $cluster_width] um ([expr {$cluster_width / $site_width}] sites)"

# FREE SITES
# A row's free intervals are the stretches that hold only fill. Every other instance, taps and macros
# included, blocks the sites under it.
set fill_pattern {^(DECAP|FILLER)}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
set blocked [dict create]
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend blocked $y [list [$box xMin] [$box xMax]]
  }
}
set free {}
dict for {y segments} $row_segments {
  set taken [expr {[dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {}}]
  foreach segment $segments {
    lassign $segment xmin xmax orient origin
    set cursor $xmin
    foreach interval $taken {
      lassign $interval left right
      if {$right <= $cursor || $left >= $xmax} {
        continue
      }
      if {$left > $cursor} {
        lappend free [list $y $cursor $left $orient $origin]
      }
      set cursor [expr {max($cursor, $right)}]
    }
    if {$cursor < $xmax} {
      lappend free [list $y $cursor $xmax $orient $origin]
    }
  }
}
set roomy [lmap interval $free {
  if {[lindex $interval 2] - [lindex $interval 1] < $cluster_width} continue
  set interval
}]
puts "spares: [llength $free] free intervals, [llength $roomy] with room for a cluster"

# LIMITING PATHS
# Squares of 10 um that hold a cell of a path keeping less than 80 ps of setup at SS get the dense grid.
set core [$block getCoreArea]
set lattice [expr {10 * $dbu}]
set origin_x [expr {[$core xMin] + $lattice}]
set origin_y [expr {[$core yMin] + $lattice}]
set_mode func
set limiting [find_timing_paths -path_delay max -scenes func_SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 80]
set dense_squares [dict create]
set limiting_paths [dict create]
foreach path $limiting {
  set names {}
  foreach point [get_property $path points] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL"} {
      continue
    }
    set inst [$pin getInst]
    set box [$inst getBBox]
    set k [expr {round((([$box xMin] + [$box xMax]) / 2.0 - $origin_x) / $lattice)}]
    set l [expr {round((([$box yMin] + [$box yMax]) / 2.0 - $origin_y) / $lattice)}]
    dict set dense_squares "$k $l" 1
    lappend names [$inst getName]
  }
  dict set limiting_paths [get_full_name [get_property $path endpoint]] \
    [list [get_full_name [get_property $path startpoint]] [get_property $path slack] [lsort -unique $names] [lindex $names end]]
}
puts "spares: [llength $limiting] endpoints under 80 ps at SS, cells in [dict size $dense_squares] squares of 10 um"

# GRID POINTS
# Main points every 20 um where a row lies within half the pitch, dense points between them over the
# limiting paths. The pin channels and the macros have no rows.
proc row_within {x y reach} {
  dict for {row_y segments} $::row_segments {
    if {abs($row_y + $::row_height / 2 - $y) > $reach} {
      continue
    }
    foreach segment $segments {
      if {$x >= [lindex $segment 0] - $reach && $x <= [lindex $segment 1] + $reach} {
        return 1
      }
    }
  }
  return 0
}
set points {}
set main_reach [expr {$lattice}]
set dense_reach [expr {$lattice / 2}]
for {set l 0} {$origin_y + $l * $lattice < [$core yMax]} {incr l} {
  for {set k 0} {$origin_x + $k * $lattice < [$core xMax]} {incr k} {
    set x [expr {$origin_x + $k * $lattice}]
    set y [expr {$origin_y + $l * $lattice}]
    if {$k % 2 == 0 && $l % 2 == 0} {
      if {[row_within $x $y $main_reach]} {
        lappend points [list main $k $l $x $y $main_reach]
      }
    } elseif {[dict exists $dense_squares "$k $l"]} {
      lappend points [list dense $k $l $x $y $dense_reach]
    }
  }
}
puts "spares: [llength [lsearch -all -index 0 $points main]] main and [llength [lsearch -all -index 0 $points dense]] dense grid points"

# CLUSTER PLACES
# Each point takes the nearest place within its reach where the whole cluster fits in one row on the site
# grid. A place once taken is cut out of its interval.
proc nearest_place {x y reach} {
  set best {}
  set best_distance {}
  set index 0
  foreach interval $::roomy {
    lassign $interval row_y left right orient row_origin
    set center_y [expr {$row_y + $::row_height / 2}]
    if {abs($center_y - $y) > $reach} {
      incr index
      continue
    }
    set low [expr {$row_origin + int(ceil(double($left - $row_origin) / $::site_width)) * $::site_width}]
    set high [expr {$row_origin + int(floor(double($right - $::cluster_width - $row_origin) / $::site_width)) * $::site_width}]
    if {$high >= $low} {
      set wanted [expr {$row_origin + round(double($x - $::cluster_width / 2 - $row_origin) / $::site_width) * $::site_width}]
      set place_x [expr {min(max($wanted, $low), $high)}]
      set distance [expr {hypot($place_x + $::cluster_width / 2 - $x, $center_y - $y)}]
      if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
        set best [list $index $place_x $row_y $orient]
        set best_distance $distance
      }
    }
    incr index
  }
  return [concat $best $best_distance]
}

set places {}
foreach point $points {
  lassign $point kind k l x y reach
  set cluster [format x%02d_y%02d $k $l]
  set found [nearest_place $x $y $reach]
  if {$found eq ""} {
    puts "spares: dropped $kind point $cluster at ([um $x], [um $y]): no room within [um $reach] um"
    continue
  }
  lassign $found index place_x row_y orient distance
  lassign [lindex $roomy $index] - left right row_orient row_origin
  set pieces {}
  if {$place_x - $left >= $cluster_width} {
    lappend pieces [list $row_y $left $place_x $row_orient $row_origin]
  }
  if {$right - $place_x - $cluster_width >= $cluster_width} {
    lappend pieces [list $row_y [expr {$place_x + $cluster_width}] $right $row_orient $row_origin]
  }
  set roomy [lreplace $roomy $index $index {*}$pieces]
  if {$distance > 0} {
    puts "spares: moved $kind point $cluster by [format %.2f [expr {$distance / $dbu}]] um, cluster at ([um $place_x], [um $row_y])"
  }
  lappend places [list $cluster $kind $place_x $row_y $orient]
}
puts "spares: [llength $places] clusters placed"

# FILL OUT, CLUSTERS IN
# The router records the routed state before any edit, so that only the new and changed nets are routed
# again. Start cells are recorded too, so that a move of any of them shows.
global_route -start_incremental
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set removed_fill 0
foreach place $places {
  lassign $place cluster kind place_x row_y orient
  set right [expr {$place_x + $cluster_width}]
  foreach fill [$block getInsts] {
    if {![regexp $fill_pattern [[$fill getMaster] getName]]} {
      continue
    }
    set box [$fill getBBox]
    if {[$box yMin] == $row_y && [$box xMax] > $place_x && [$box xMin] < $right} {
      dict unset start_places [$fill getName]
      odb::dbInst_destroy $fill
      incr removed_fill
    }
  }
}
puts "spares: $removed_fill fill cells taken out"

set spares {}
foreach place $places {
  lassign $place cluster kind place_x row_y orient
  set tie_net(high) [odb::dbNet_create $block spare_${cluster}_tie_high]
  set tie_net(low) [odb::dbNet_create $block spare_${cluster}_tie_low]
  set x $place_x
  foreach {suffix master_name function tie} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && $function eq "tie-high"} {
        $iterm connect $tie_net(high)
      } elseif {[$iterm isOutputSignal] && $function eq "tie-low"} {
        $iterm connect $tie_net(low)
      } elseif {[$iterm isInputSignal] && ![$iterm isClocked] && $tie ne "-"} {
        $iterm connect $tie_net($tie)
      }
    }
    lappend spares [list $cluster $kind $suffix $function [$inst getName]]
  }
}
global_connect
puts "spares: [llength $spares] cells added in [llength $places] clusters"


# CLOCK LEAVES
# A leaf net clocks registers or macros directly. Walking back from its driver through buffers and clock
# gates to the port gives its clock, and whether it is gated.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [$driver findITerm A]
    } else {
      break
    }
    set net [$input getNet]
  }
  return [list none $gated]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [center [$iterm getInst]]
  }
  return [list $x $y]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set leaf_source [dict create]
set leaf_pins [dict create]
set functional_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || !([regexp {^(SDF|DFF)} [$master getName]] || [$master isBlock])} {
    continue
  }
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $leaf_source $name]} {
    dict set leaf_source $name [clock_source $net]
    foreach pin [$net getITerms] {
      dict lappend leaf_pins $name [pin_xy $pin]
    }
  }
  if {![$master isBlock]} {
    lappend functional_flops [concat [center $inst] [lindex [dict get $leaf_source $name] 0]]
  }
}
set ungated [llength [lsearch -all -index 1 [dict values $leaf_source] 0]]
puts "spares: [dict size $leaf_source] leaf nets, $ungated ungated, [llength $functional_flops] functional flops"

# LEAF CHOICE
# The spare flop's pin and stub add load to the leaf's driver and delay every sink. The shift is the
# driver's delay per fF from the kit's tables (about 2.8/N ps at FF and 5.8/N ps at SS for an xN buffer
# at the leaves' loads), with half as much again for the wire and the sinks' slew. A leaf qualifies when
# its sinks keep 5 ps of hold at FF and the paths they launch keep 10 ps of setup at SS after the shift.
set stub_limit [expr {10 * $dbu}]
set wire_ff_per_um 0.18
set clock_pin_ff [get_property [lindex [get_lib_pins */SDFHx1_ASAP7_75t_R/CLK] 0] capacitance]
set hold_floor 5.0
set setup_floor 10.0

proc worst_slack {leaf side} {
  set worst 1e9
  foreach iterm [[$::block findNet $leaf] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      set wanted [expr {$side eq "hold" ? [$pin isInputSignal] && $pin ne $iterm : [$pin isOutputSignal]}]
      if {!$wanted || [$pin getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [sta::db_to_sta_pin $pin] [expr {$side eq "hold" ? "slack_min" : "slack_max"}]]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc leaf_figures {leaf} {
  set sinks {}
  foreach iterm [[$::block findNet $leaf] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [sta::db_to_sta_pin $iterm]
    }
  }
  set late {}
  set early {}
  foreach pin $sinks {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [llength $sinks] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [tcl::mathfunc::min {*}$early] [worst_slack $leaf hold] [worst_slack $leaf setup]]
}

set added_load [dict create]
set leaf_before [dict create]
set chosen [dict create]
set left_out 0
foreach spare $spares {
  lassign $spare cluster kind suffix function name
  if {$function ne "scan-flop"} {
    continue
  }
  set inst [$block findInst $name]
  set iterm [clock_pin $inst]
  lassign [pin_xy $iterm] x y

  # Clock of the eight nearest functional flops, centre to centre
  lassign [center $inst] center_x center_y
  set distances [lmap flop $functional_flops {
    list [expr {hypot([lindex $flop 0] - $center_x, [lindex $flop 1] - $center_y)}] [lindex $flop 2]
  }]
  set votes [dict create]
  foreach near [lrange [lsort -real -index 0 $distances] 0 7] {
    dict incr votes [lindex $near 1]
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]

  # Candidate leaves in reach, nearest first
  set candidates {}
  dict for {leaf source} $leaf_source {
    if {$source ne [list $clock 0]} {
      continue
    }
    set stub 1e12
    foreach xy [dict get $leaf_pins $leaf] {
      set stub [expr {min($stub, abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y))}]
    }
    if {$stub <= $stub_limit} {
      lappend candidates [list $leaf $stub]
    }
  }
  set taken ""
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate leaf stub
    set net [$block findNet $leaf]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [[[$pin getInst] getMaster] getName]
      }
    }
    if {![regexp {^BUFx(\d+)} $driver - drive]} {
      continue
    }
    set load [expr {[dict exists $added_load $leaf] ? [dict get $added_load $leaf] : 0.0}]
    set load [expr {$load + $clock_pin_ff + $wire_ff_per_um * $stub / $dbu}]
    set shift_ff [expr {1.5 * 2.8 / $drive * $load}]
    set shift_ss [expr {1.5 * 5.8 / $drive * $load}]
    if {![dict exists $leaf_before $leaf]} {
      dict set leaf_before $leaf [leaf_figures $leaf]
    }
    lassign [dict get $leaf_before $leaf] - - - - hold setup
    if {$hold - $shift_ff >= $hold_floor && $setup - $shift_ss >= $setup_floor} {
      set taken $leaf
      break
    }
  }
  if {$taken eq ""} {
    puts "spares: left out [$inst getName]: no ungated $clock leaf within [um $stub_limit] um keeps the margins ([llength $candidates] in reach)"
    odb::dbInst_destroy $inst
    incr left_out
    continue
  }
  $iterm connect [$block findNet $taken]
  dict set added_load $taken $load
  dict set chosen [$inst getName] [list $taken $clock [format %.2f [expr {double($stub) / $dbu}]] [format %.2f $shift_ff] [format %.2f $shift_ss]]
  puts "spares: [$inst getName] on $clock leaf $taken ($driver), stub [format %.2f [expr {double($stub) / $dbu}]] um,\
    shift [format %.2f $shift_ff] ps at FF and [format %.2f $shift_ss] ps at SS, hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
}
set spares [lmap spare $spares {
  if {[$block findInst [lindex $spare 4]] eq "NULL"} continue
  set spare
}]
puts "spares: [dict size $chosen] flops on clock leaves, $left_out left out"

# START CELLS KEPT
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $place 0] || [[$inst getMaster] getName] ne [lindex $place 2]} {
    incr moved
    puts "spares: start cell $name moved, resized or removed"
  }
}
if {$moved} {
  stop "$moved start cells changed"
}
check_placement -verbose

# SPARE MAP
proc write_spare_map {path} {
  set stream [open $path w]
  puts $stream "# Generated by flow/eco_spares.tcl from the layout it writes. Do not edit."
  puts $stream [join {cluster instance cell function x y orient net ties clock} \t]
  foreach spare $::spares {
    lassign $spare cluster kind suffix function name
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    set net -
    set ties {}
    set clock -
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set net [$pin_net getName]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock [$pin_net getName]
      } else {
        lappend ties "[[$iterm getMTerm] getName]=[$pin_net getName]"
      }
    }
    if {![llength $ties]} {
      set ties -
    }
    puts $stream [join [list $cluster $name [[$inst getMaster] getName] $function [um $x] [um $y] [$inst getOrient] $net [join $ties ,] $clock] \t]
  }
  close $stream
}
write_spare_map $out/spare_map.tsv

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  write_def $out/placed.def
  puts "spares: stopped after placement"
  exit 0
}

# ROUTING OF THE NEW AND CHANGED NETS
# The tie nets are new. Each leaf that gained a clock pin loses its wires and is routed again.
set touched [dict create]
foreach spare $spares {
  set inst [$block findInst [lindex $spare 4]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spares: [dict size $touched] nets routed, [dict size $added_load] of them clock leaves"
global_route -end_incremental

# Fill goes back before detailed routing, because the decaps carry first-metal shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/eco_drc.rpt -verbose 1

# TOUCHED OBJECTS
set stream [open $out/touched.tsv w]
puts $stream "kind\tname\txmin\tymin\txmax\tymax"
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
}
foreach spare $spares {
  set inst [$block findInst [lindex $spare 4]]
  puts $stream [join [concat cell [$inst getName] [box_um [$inst getBBox]]] \t]
}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    stop "net $name has no wire after routing"
  }
  puts $stream [join [concat net $name [box_um [[$net getWire] getBBox]]] \t]
}
close $stream

# LAYOUT CHECKS
source flow/layout_checks.tcl

# FINAL DATABASE
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $out/final_pg.v
write_spare_map $out/spare_map.tsv

# TIMING ON EXTRACTED WIRES
load_extraction $out/final.spef
report_scenes eco2
foreach mode {func shift} {
  set_mode $mode
  check_setup -verbose > $out/check_setup_$mode.txt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/worst_paths_$mode.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary > $out/hold_paths_$mode.txt
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area

# CHANGED LEAVES
# Insertion is the latest arrival at SS and the earliest at FF over the leaf's sinks, the spare flop
# included afterwards. Hold is the worst over every data pin of the sinks.
set misses 0
set stream [open $out/leaves.tsv w]
puts $stream [join {leaf clock flops sinks_before insertion_ss_before spread_ss_before insertion_ff_before hold_before setup_before \
  sinks_after insertion_ss_after spread_ss_after insertion_ff_after hold_after setup_after} \t]
dict for {leaf load} $added_load {
  set flops [llength [lsearch -all -index 0 [dict values $chosen] $leaf]]
  set after [leaf_figures $leaf]
  set clock [lindex [dict get $leaf_source $leaf] 0]
  puts $stream [join [concat $leaf $clock $flops [lmap value [concat [dict get $leaf_before $leaf] $after] {
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
  }]] \t]
  if {[lindex $after 4] < 0} {
    incr misses
    puts "spares: leaf $leaf misses hold by [format %.1f [lindex $after 4]] ps"
  }
}
close $stream

# LIMITING PATHS AND THE NEAREST CLUSTER
# For each path under 80 ps: the nearest cluster to any of its cells, to its end point, and the farthest
# that any of its cells lies from a cluster.
set stream [open $out/limiting.tsv w]
puts $stream [join {startpoint endpoint slack_before cells nearest_um endpoint_um farthest_um} \t]
set centers [lmap place $places {
  lassign $place cluster kind place_x row_y
  list [expr {$place_x + $cluster_width / 2}] [expr {$row_y + $row_height / 2}]
}]
proc nearest_cluster {name} {
  set box [[$::block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e12
  foreach center $::centers {
    set nearest [expr {min($nearest, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
  }
  return [expr {$nearest / $::dbu}]
}
dict for {endpoint figures} $limiting_paths {
  lassign $figures startpoint slack names last_cell
  set distances [lmap name $names {nearest_cluster $name}]
  set last [nearest_cluster $last_cell]
  puts $stream [join [list $startpoint $endpoint [format %.1f $slack] [llength $names] \
    [format %.2f [tcl::mathfunc::min {*}$distances]] [format %.2f $last] [format %.2f [tcl::mathfunc::max {*}$distances]]] \t]
}
close $stream

if {$misses} {
  stop "$misses changed leaves miss hold; see $out/leaves.tsv"
}
puts "spares: done"
