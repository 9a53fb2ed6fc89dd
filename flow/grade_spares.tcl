set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl
source $::env(FLOW_FLOORPLAN)/floorplan_data.tcl

# DESIGN AND CONSTRAINTS
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_PLACE)/placed.odb
read_sdc constraints/func.sdc
source $kit_set_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc stop {message} {
  puts "spares: STOP $message"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

estimate_parasitics -placement
set slack_before [sta::worst_slack -max]
puts "spares: worst setup slack at SS before the spares [format %.2f $slack_before] ps"
report_design_area

# CLUSTER
# Release 1.2's cluster: one row of cells, west to east. Each input names the tie cell that holds it.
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
  dict set roles $suffix [list $master_name $function]
  incr cluster_width [$master getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "spares: cluster of [dict size $roles] cells, [um $cluster_width] um ([expr {$cluster_width / $site_width}] sites)"

# GRID POINTS
# Release 1.2's grid, with the points that it dropped for want of room, or a derivative's own grid, whose
# lattice the floorplan data gives. Both indices are even on the main grid.
set core [$block getCoreArea]
if {[info exists spare_lattice]} {
  lassign $spare_lattice origin_x origin_y lattice
  set origin_x [expr {round($origin_x * $dbu)}]
  set origin_y [expr {round($origin_y * $dbu)}]
  set lattice [expr {round($lattice * $dbu)}]
} else {
  set lattice [expr {10 * $dbu}]
  set origin_x [expr {[$core xMin] + $lattice}]
  set origin_y [expr {[$core yMin] + $lattice}]
}
set reach(main) $lattice
set reach(dense) [expr {$lattice / 2}]

set stream [open $::env(SPARE_GRID)]
set columns {}
set grid [dict create]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {$columns eq ""} {
    set columns $fields
    if {[lrange $columns 0 1] ne {cluster kind} || [llength $columns] != 3} {
      stop "$::env(SPARE_GRID) has not the columns cluster, kind and a third of notes"
    }
    continue
  }
  lassign $fields cluster kind
  if {[llength $fields] != 3 || ![regexp {^x(\d\d)_y(\d\d)$} $cluster - k l]} {
    stop "$::env(SPARE_GRID) has the line: $line"
  }
  set k [scan $k %d]
  set l [scan $l %d]
  if {$kind ne [expr {$k % 2 == 0 && $l % 2 == 0 ? "main" : "dense"}]} {
    stop "$::env(SPARE_GRID) gives $cluster as a $kind point"
  }
  dict set grid $cluster [list $k $l]
}
close $stream
if {![dict size $grid]} {
  stop "$::env(SPARE_GRID) lists no point"
}

set points {}
dict for {cluster indices} $grid {
  lassign $indices k l
  set kind [expr {$k % 2 == 0 && $l % 2 == 0 ? "main" : "dense"}]
  lappend points [list $l $k $cluster $kind [expr {$origin_x + $k * $lattice}] [expr {$origin_y + $l * $lattice}]]
}
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
puts "spares: [llength [lsearch -all -index 3 $points main]] main and [llength [lsearch -all -index 3 $points dense]] dense\
  grid points from $::env(SPARE_GRID)"

# OBSTACLES
# Only fixed objects block a cluster: taps, macros with their row keep-out, placement blockages and the
# pin channel between the two banks of a port. Logic cells give way to the legalizer afterwards.
lassign $row_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set obstacles {}
set banks [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] - port]} {
      dict lappend banks $port [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {port pair} $banks {
  if {[llength $pair] != 2} {
    stop "port $port has [llength $pair] banks"
  }
  lassign [lsort -integer -index 0 $pair] west east
  lappend obstacles [list [lindex $west 2] [expr {min([lindex $west 1], [lindex $east 1])}] \
    [lindex $east 0] [expr {max([lindex $west 3], [lindex $east 3])}]]
}
puts "spares: [llength $obstacles] fixed obstacles, [dict size $banks] pin channels among them"

# FREE RUNS
# A run is a stretch of one row with no obstacle. Rows share one vertical pitch.
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set blocked [dict create]
foreach box $obstacles {
  lassign $box left bottom right top
  set y [expr {$row_bottom + max(0, ($bottom - $row_bottom) / $row_height) * $row_height}]
  for {} {$y < $top} {incr y $row_height} {
    if {$y + $row_height > $bottom} {
      dict lappend blocked $y [list $left $right]
    }
  }
}
set runs [dict create]
set run_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set xmax [$box xMax]
  set cursor [$box xMin]
  set taken [expr {[dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {}}]
  set pieces {}
  foreach interval $taken {
    lassign $interval left right
    if {$right <= $cursor || $left >= $xmax} {
      continue
    }
    if {$left > $cursor} {
      lappend pieces [list $cursor $left]
    }
    set cursor [expr {max($cursor, $right)}]
  }
  if {$cursor < $xmax} {
    lappend pieces [list $cursor $xmax]
  }
  foreach piece $pieces {
    if {[lindex $piece 1] - [lindex $piece 0] >= $cluster_width} {
      dict lappend runs $y [concat $piece [$row getOrient] [lindex [$row getOrigin] 0]]
      incr run_count
    }
  }
}
puts "spares: $run_count free runs with room for a cluster"

# CLUSTER PLACES
# Each point takes the nearest place on the site grid, cluster centre to point, within its reach. The place
# is cut out of its run, so that clusters never overlap.
proc nearest_place {x y reach} {
  set best {}
  dict for {row_y row_runs} $::runs {
    set center_y [expr {$row_y + $::row_height / 2}]
    if {abs($center_y - $y) > $reach} {
      continue
    }
    foreach run $row_runs {
      lassign $run left right orient row_origin
      set low [expr {$row_origin + int(ceil(double($left - $row_origin) / $::site_width)) * $::site_width}]
      set high [expr {$row_origin + int(floor(double($right - $::cluster_width - $row_origin) / $::site_width)) * $::site_width}]
      if {$high < $low} {
        continue
      }
      set wanted [expr {$row_origin + round(double($x - $::cluster_width / 2 - $row_origin) / $::site_width) * $::site_width}]
      set place_x [expr {min(max($wanted, $low), $high)}]
      set distance [expr {hypot($place_x + $::cluster_width / 2.0 - $x, $center_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 4])} {
        set best [list $row_y $run $place_x $orient $distance]
      }
    }
  }
  return $best
}

set places {}
set moves {}
foreach point $points {
  lassign $point l k cluster kind x y
  set found [nearest_place $x $y $reach($kind)]
  if {$found eq ""} {
    puts "spares: dropped $kind point $cluster at ([um $x], [um $y]): no free run of\
      [expr {$cluster_width / $site_width}] sites within [um $reach($kind)] um"
    continue
  }
  lassign $found row_y run place_x orient distance
  lassign $run left right
  set row_runs [dict get $runs $row_y]
  set index [lsearch -exact $row_runs $run]
  set pieces {}
  foreach piece [list [list $left $place_x] [list [expr {$place_x + $cluster_width}] $right]] {
    if {[lindex $piece 1] - [lindex $piece 0] >= $cluster_width} {
      lappend pieces [concat $piece [lrange $run 2 3]]
    }
  }
  dict set runs $row_y [lreplace $row_runs $index $index {*}$pieces]
  lappend places [list $cluster $kind $x $y $place_x $row_y $orient $distance]
  lappend moves [expr {$distance / $dbu}]
}
set moves [lsort -real $moves]
puts "spares: [llength $places] clusters placed, [expr {[llength $points] - [llength $places]}] dropped,\
  distance to the grid point median [format %.2f [lindex $moves [expr {[llength $moves] / 2}]]] um,\
  largest [format %.2f [lindex $moves end]] um"

# CELLS AND TIES
# The clusters are fixed, so the legalizer moves the logic cells off them and repair leaves them in place.
set spare_logic {}
set tie_nets {}
set flops {}
foreach place $places {
  lassign $place cluster kind x y place_x row_y orient
  set tie_net(high) [odb::dbNet_create $block spare_${cluster}_tie_high]
  set tie_net(low) [odb::dbNet_create $block spare_${cluster}_tie_low]
  lappend tie_nets [$tie_net(high) getName] [$tie_net(low) getName]
  set cell_x $place_x
  foreach {suffix master_name function tie} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    incr cell_x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && $function eq "tie-high"} {
        $iterm connect $tie_net(high)
      } elseif {[$iterm isOutputSignal] && $function eq "tie-low"} {
        $iterm connect $tie_net(low)
      } elseif {[$iterm isInputSignal] && ![$iterm isClocked] && $tie ne "-"} {
        $iterm connect $tie_net($tie)
      }
    }
    if {$function eq "scan-flop"} {
      lappend flops [list $cluster $inst]
    } else {
      lappend spare_logic [$inst getName]
    }
  }
}
global_connect
puts "spares: [expr {[llength $spare_logic] + [llength $flops]}] cells added in [llength $places] clusters"

# LEGALIZATION
set start [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set start $inst [$inst getLocation]
  }
}
detailed_placement
set moved 0
set total 0.0
set largest 0.0
set largest_name ""
dict for {inst location} $start {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 == $x1 && $y0 == $y1} {
    continue
  }
  set shift [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  incr moved
  set total [expr {$total + $shift}]
  if {$shift > $largest} {
    set largest $shift
    set largest_name [$inst getName]
  }
}
puts "spares: $moved of [dict size $start] logic cells moved, by [format %.3f [expr {$moved ? $total / $moved : 0.0}]] um\
  on average and at most [format %.3f $largest] um ($largest_name)"
check_placement -verbose

# CLOCK OF THE SPARE FLOPS
# Before the tree every register hangs on its port's net or behind a clock gate on it. A spare flop takes
# the port net, ungated, of most of its eight nearest functional flops, centre to centre, so that the tree
# builder gives it a leaf of that clock.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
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
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set net_clock [dict create]
set functional_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $net_clock $net]} {
    dict set net_clock $net [clock_port $net]
  }
  lappend functional_flops [concat [center $inst] [dict get $net_clock $net]]
}
puts "spares: [llength $functional_flops] functional flops on [dict size $net_clock] clock nets"

set flop_clock [dict create]
foreach flop $flops {
  lassign $flop cluster inst
  lassign [center $inst] center_x center_y
  set distances [lmap functional $functional_flops {
    list [expr {hypot([lindex $functional 0] - $center_x, [lindex $functional 1] - $center_y)}] [lindex $functional 2]
  }]
  # A tie goes to clk_core.
  set votes [dict create clk_core 0]
  foreach near [lrange [lsort -real -index 0 $distances] 0 7] {
    dict incr votes [lindex $near 1]
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  if {$clock ni {clk_core clk_apb}} {
    stop "[$inst getName]: its nearest functional flops are clocked from $clock"
  }
  [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
  dict set flop_clock $cluster $clock
  if {[dict get $votes $clock] < 8 || $clock ne "clk_core"} {
    set split [lmap {name count} $votes {expr {$count ? "$count on $name" : [continue]}}]
    puts "spares: [$inst getName] on $clock, its nearest functional flops [join $split {, }]"
  }
}
set apb_flops [llength [lsearch -all [dict values $flop_clock] clk_apb]]
puts "spares: [dict size $flop_clock] flops clocked, [expr {[dict size $flop_clock] - $apb_flops}] on clk_core and $apb_flops on clk_apb"

# DONT_TOUCH
# Repair must leave the spare gates, ties and tie nets as they are. The flops stay free, because the tree
# builder stops on a dont_touch register.
set_dont_touch $spare_logic
set_dont_touch $tie_nets
set marked 0
foreach name $spare_logic {
  incr marked [[$block findInst $name] isDoNotTouch]
}
foreach name $tie_nets {
  incr marked [[$block findNet $name] isDoNotTouch]
}
puts "spares: dont_touch on $marked of [expr {[llength $spare_logic] + [llength $tie_nets]}] spare cells and tie nets"

# REPORTS
estimate_parasitics -placement
set slack_after [sta::worst_slack -max]
puts "spares: worst setup slack at SS after the spares [format %.2f $slack_after] ps\
  ([format %+.2f [expr {$slack_after - $slack_before}]] ps)"
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/worst_paths.txt

set stream [open $out/spares.tsv w]
puts $stream [join {cluster kind point_x point_y x y orient distance clock} \t]
foreach place $places {
  lassign $place cluster kind x y place_x row_y orient distance
  set clock [expr {[dict exists $flop_clock $cluster] ? [dict get $flop_clock $cluster] : "-"}]
  puts $stream [join [list $cluster $kind [um $x] [um $y] [um $place_x] [um $row_y] $orient [um $distance] $clock] \t]
}
close $stream

write_db $out/placed.odb
write_def $out/placed.def
