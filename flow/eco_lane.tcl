set out $::env(FLOW_OUT)
set design_db $::env(FLOW_START)/final.odb
set ::clock_tree_built 1
source flow/session.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# START
# The release's own extraction of this layout, so that the figures before and after come from the same rules.
read_spef $::env(FLOW_START)/final.spef
report_scenes start

# NETLIST QUERIES
# Names are compared without the escapes that the database keeps before brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cell_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

# Registers in the fan-in of a cell, through at most depth levels of gates.
proc fanin_registers {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      lappend found [plain [$source getName]]
    } elseif {$depth > 1} {
      lappend found {*}[fanin_registers $source [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# Registers whose data input the net reaches through gates. Scan inputs do not count.
proc reached_registers {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [plain [$inst getName]]
        }
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[dict size $seen] > 5000} {
        stop "the fan-out of [$net getName] is larger than expected"
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return [lsort -unique $found]
}

proc only_matching {names pattern} {
  foreach name $names {
    if {![regexp $pattern $name]} {
      return 0
    }
  }
  return [expr {[llength $names] > 0}]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]] && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# LANE REGISTERS AND THEIR LOADS
# Each lane's registered ready is found with both of its polarities: the flop gives only QN, and synthesis
# adds an inverter for the true value. Every other load is a gate that uses the ready in one of three
# roles: the start of a segment (it reaches the lane's own registers), the slot offer or the handover offer
# (they reach the scheduler's registers). The slot gate also reads the lane's credit, the handover gate the
# lane's unstarted flag.
set roles {start slot held}
foreach lane {0 1} {
  set prefix "g_lane\\\[$lane\\\]\\.u_lane\\."
  set register [find_register "^${prefix}ready_q\\$"]
  set qn [[$register findITerm QN] getNet]
  set ready($lane,inverted) $qn
  set ready($lane,true) NULL
  set loads($lane) {}
  puts "eco: lane $lane ready register [$register getName] ([[$register getMaster] getName]), QN on [$qn getName]"
  foreach iterm [input_loads $qn] {
    set inst [$iterm getInst]
    set cell [cell_of $iterm]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      puts "eco:   scan path to [pin_name $iterm], kept"
    } elseif {[string match INV* $cell]} {
      if {$ready($lane,true) ne "NULL"} {
        stop "lane $lane ready has two inverters ([pin_name $iterm])"
      }
      set ready($lane,true) [output_net $inst]
      puts "eco:   inverted output through [$inst getName] ($cell) to [$ready($lane,true) getName]"
      foreach load [input_loads $ready($lane,true)] {
        lappend loads($lane) [list $load true]
      }
    } elseif {[string match BUF* $cell] || [is_register $inst]} {
      stop "lane $lane ready drives [pin_name $iterm] ($cell): a duplicate or a buffer, not handled"
    } else {
      lappend loads($lane) [list $iterm inverted]
    }
  }
  if {$ready($lane,true) eq "NULL"} {
    stop "lane $lane ready has no inverter giving its true value"
  }
  foreach duplicate [$block getInsts] {
    if {[regexp "^${prefix}ready_q" [plain [$duplicate getName]]] && $duplicate ne $register} {
      stop "lane $lane ready has a duplicate [$duplicate getName]"
    }
  }

  foreach entry $loads($lane) {
    lassign $entry iterm polarity
    set inst [$iterm getInst]
    set reached [reached_registers [output_net $inst]]
    set fanin [fanin_registers $inst 2]
    if {[only_matching $reached "^$prefix"]} {
      set role start
    } elseif {[only_matching $reached {^u_scheduler\.}]} {
      set credit [llength [lsearch -all -regexp $fanin "^${prefix}credit\\$"]]
      set unstarted [llength [lsearch -all -regexp $fanin "^${prefix}current_start\\$"]]
      if {$credit && !$unstarted} {
        set role slot
      } elseif {$unstarted && !$credit} {
        set role held
      } else {
        stop "lane $lane ready load [pin_name $iterm] reads both or neither of credit and current_start"
      }
    } else {
      stop "lane $lane ready load [pin_name $iterm] reaches [llength $reached] registers of mixed units"
    }
    lappend role_loads($lane,$role) $entry
    puts "eco:   [pin_name $iterm] ([cell_of $iterm]) reads the $polarity ready as $role, reaching [llength $reached] registers"
  }
  foreach role $roles {
    if {![info exists role_loads($lane,$role)]} {
      stop "lane $lane ready has no load in the $role role"
    }
  }
}

# LANE CHOICE
# The grant register's lane bit is the lane choice once the reset is masked: a handover always goes to the
# only open lane. The choice net is the gate behind it that reads both slot gates.
set grant_lane [find_register {^u_scheduler\.grant_lane\$}]
foreach lane {0 1} {
  if {[llength $role_loads($lane,slot)] != 1} {
    stop "lane $lane ready has [llength $role_loads($lane,slot)] slot gates, and the lane choice needs one"
  }
  set entry [lindex $role_loads($lane,slot) 0]
  set slot_net($lane) [output_net [[lindex $entry 0] getInst]]
  set slot_polarity($lane) [lindex $entry 1]
}
set choice NULL
set inversions 0
set net [[$grant_lane findITerm D] getNet]
for {set level 0} {$level < 4 && $choice eq "NULL"} {incr level} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[lsearch $inputs $slot_net(0)] >= 0 && [lsearch $inputs $slot_net(1)] >= 0} {
    set choice $net
    break
  }
  # Step back along the one input that does not come from the reset.
  set cell [[$inst getMaster] getName]
  if {[string match INV* $cell]} {
    incr inversions
    set net [lindex $inputs 0]
  } elseif {[regexp {^(AND2|BUF)} $cell]} {
    set next NULL
    foreach candidate $inputs {
      set source [driver_of $candidate]
      if {$source ne "NULL" && ![string match BUF* [cell_of $source]]} {
        set next $candidate
      }
    }
    if {$next eq "NULL"} {
      stop "no path from the grant lane register back to the lane choice"
    }
    set net $next
  } else {
    stop "the grant lane register's data input passes [$inst getName] ($cell), not handled"
  }
}
if {$choice eq "NULL"} {
  stop "no lane choice gate reads both slot gates"
}
# Walking back from D, each inverter flips the polarity of the choice with respect to lane 1.
set choice_polarity [expr {$inversions % 2 ? "inverted" : "true"}]
puts "eco: lane choice on [$choice getName] from [[[driver_of $choice] getInst] getName] ([cell_of [driver_of $choice]]),\
  $choice_polarity with respect to lane 1, [llength [input_loads $choice]] loads"
puts "eco: slot gates [$slot_net(0) getName] ($slot_polarity(0)) and [$slot_net(1) getName] ($slot_polarity(1))"
if {$choice_polarity ne "inverted" || $slot_polarity(0) ne "true" || $slot_polarity(1) ne "inverted"} {
  stop "lane choice or slot gates have a polarity that the patch below does not cover"
}

# NEW CELLS
# The router records the routed state first, so that only nets whose pins change are routed again.
global_route -start_incremental
set added {}
proc add_cell {name master_name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_y]
  [$inst findITerm Y] connect $net
  foreach {pin input} $connections {
    [$inst findITerm $pin] connect $input
  }
  global_connect
  lappend ::added $inst
  return $net
}

proc move_loads {entries net} {
  foreach entry $entries {
    set iterm [lindex $entry 0]
    puts "eco:   [pin_name $iterm] from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
  }
}

foreach lane {0 1} {
  set prefix "g_lane\\\[$lane\\\]\\.u_lane\\."
  set connections {}
  foreach bit {0 1 2 3} pin {A B C D} {
    set outstanding [find_register "^${prefix}outstanding\\\[$bit\\\]\\$"]
    lappend connections $pin [[$outstanding findITerm QN] getNet]
  }
  set current_valid [[[find_register "^${prefix}current_valid\\$"] findITerm QN] getNet]

  # Lane empty: no line stepped and not yet seen accepted.
  set empty [add_cell eco1_lane${lane}_empty AND4x1_ASAP7_75t_R $connections]

  # Start rule: ready or empty.
  set inputs [list A $ready($lane,true) B $empty]
  set may_start(true) [add_cell eco1_lane${lane}_may_start OR2x2_ASAP7_75t_R $inputs]
  set needed [lsort -unique [lmap entry [concat $role_loads($lane,start) $role_loads($lane,held)] {lindex $entry 1}]]
  if {"inverted" in $needed} {
    set may_start(inverted) [add_cell eco1_lane${lane}_may_start_n NOR2x1_ASAP7_75t_R $inputs]
  }
  foreach entry [concat $role_loads($lane,start) $role_loads($lane,held)] {
    move_loads [list $entry] $may_start([lindex $entry 1])
  }

  # Slot offer: ready, or idle with no segment held.
  set inputs [list A1 $current_valid A2 $empty B $ready($lane,true)]
  set needed [lsort -unique [lmap entry $role_loads($lane,slot) {lindex $entry 1}]]
  if {"true" in $needed} {
    set slot(true) [add_cell eco1_lane${lane}_slot AO21x1_ASAP7_75t_R $inputs]
  }
  if {"inverted" in $needed} {
    set slot(inverted) [add_cell eco1_lane${lane}_slot_n AOI21x1_ASAP7_75t_R $inputs]
  }
  foreach entry $role_loads($lane,slot) {
    move_loads [list $entry] $slot([lindex $entry 1])
  }
}

# Lane choice: the lane whose engine was ready wins over the idle one. With both readies equal the old
# choice stands; otherwise lane 1 is taken when it is open and ready, or open while lane 0 is not.
set choice_loads [lmap iterm [input_loads $choice] {list $iterm inverted}]
set equal [add_cell eco1_choice_ready_equal XNOR2x1_ASAP7_75t_R [list A $ready(0,true) B $ready(1,true)]]
set choice_new [add_cell eco1_choice AO322x2_ASAP7_75t_R [list \
  A1 $slot_net(0) A2 $ready(0,true) A3 $ready(1,inverted) \
  B1 $choice B2 $equal \
  C1 $slot_net(1) C2 $slot_net(1)]]
move_loads $choice_loads $choice_new
puts "eco: [llength $added] cells added"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the middle of the cells it joins. The fill around that point is taken out, every
# start cell is locked, and the legalizer moves only the new cells into the freed sites.
set fill_pattern {^(DECAP|FILLER)}
set dbu [$block getDbUnitsPerMicron]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
}

proc joined_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set removed_fill 0
foreach inst $added {
  lassign [joined_center $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set half_width [expr {2 * $dbu}]
  set half_height [expr {$dbu * 27 / 100}]
  foreach fill [$block getInsts] {
    if {![regexp $fill_pattern [[$fill getMaster] getName]]} {
      continue
    }
    set box [$fill getBBox]
    if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width && [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
      dict unset start_places [$fill getName]
      odb::dbInst_destroy $fill
      incr removed_fill
    }
  }
}
puts "eco: $removed_fill fill cells taken out around the new cells"

foreach name [dict keys $start_places] {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
foreach name [dict keys $start_places] {
  [$block findInst $name] setPlacementStatus [lindex [dict get $start_places $name] 1]
}

set moved 0
dict for {name place} $start_places {
  if {[[$block findInst $name] getLocation] ne [lindex $place 0]} {
    incr moved
  }
}
puts "eco: $moved start cells moved"
if {$moved} {
  stop "the legalizer moved start cells"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "eco: placed [$inst getName] ([[$inst getMaster] getName]) at [format {%.3f %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
}
check_placement -verbose

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  write_verilog -remove_cells $physical_cells $out/placed.v
  puts "eco: stopped after placement"
  exit 0
}

# ROUTING OF THE TOUCHED NETS
# Every net that gained or lost a pin loses its wires and is routed again; the other wires stay.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [list $ready(0,true) $ready(1,true) $ready(1,inverted) $choice] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/eco_drc.rpt -verbose 1

# TOUCHED OBJECTS
# Boxes of the new cells and of the rerouted wires, for the record of which DRC windows hold them.
set stream [open $out/touched.tsv w]
puts $stream "kind\tname\txmin\tymin\txmax\tymax"
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $::dbu}]}]
}
foreach inst $added {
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

# TIMING ON EXTRACTED WIRES
load_extraction $out/final.spef
report_scenes eco

# PATHS THROUGH THE NEW CELLS
# The ECO adds no repair: a path through a new cell that misses setup or hold at either corner stops the
# stage here, with its report, and the layout goes no further.
set misses 0
foreach mode {func shift} {
  set_mode $mode
  check_setup -verbose > $out/check_setup_$mode.txt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/worst_paths_$mode.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary > $out/hold_paths_$mode.txt
}
set_mode func
file delete $out/new_cell_paths.txt
foreach inst $added {
  set pin [get_pins "[$inst getName]/Y"]
  foreach scene {func_SS func_FF} {
    foreach side {max min} {
      foreach path [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        puts "eco: [$inst getName] $scene [expr {$side eq "max" ? "setup" : "hold"}] slack [format %.1f $slack] ps\
          from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        if {$slack < 0} {
          incr misses
        }
      }
      report_checks -through $pin -path_delay $side -scenes $scene -format full_clock_expanded -fields {slew cap} \
        -digits 1 >> $out/new_cell_paths.txt
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area
if {$misses} {
  stop "$misses paths through the new cells miss their checks; see $out/new_cell_paths.txt"
}
puts "eco: done"
