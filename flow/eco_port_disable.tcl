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
  puts "eco3: STOP $message"
  exit 1
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# REGISTERS OF EACH PORT
# Found by name: the port's input register (valid and sob at the west edge), the word register that takes
# them again at the slice, and its enable copy. The word register's D inputs are driven today by a NOR2 of
# the inverted valid and the reset, and by an inverter of the inverted sob.
proc find_flop {name} {
  foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
    set inst [$::block findInst "$name$suffix"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  stop "no flop $name"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set_mode func
set ports {}
for {set port 0} {$port < 8} {incr port} {
  set record [dict create]
  foreach signal {valid sob} {
    set source [[find_flop "g_port\[$port\].u_input.word_$signal"] findITerm QN]
    set sink [[find_flop "g_port\[$port\].u_port.slice_$signal"] findITerm D]
    set driver [[driver_of [$sink getNet]] getInst]
    set master [[$driver getMaster] getName]
    set inputs [input_nets $driver]
    dict set record $signal source $source
    dict set record $signal sink $sink
    dict set record $signal driver $driver
    if {$signal eq "valid"} {
      if {![regexp {^NOR2x} $master] || [lsearch -exact $inputs [$source getNet]] < 0 || [llength $inputs] != 2} {
        stop "port $port: slice_valid D comes from $master [$driver getName], not a NOR2 of the input register and the reset"
      }
      dict set record reset [lindex $inputs [expr {1 - [lsearch -exact $inputs [$source getNet]]}]]
    } elseif {![regexp {^INVx} $master] || [lindex $inputs 0] ne [$source getNet]} {
      stop "port $port: slice_sob D comes from $master [$driver getName], not an inverter of the input register"
    }
  }
  dict set record enable [[[find_flop "g_port\[$port\].u_port.slice_enable"] findITerm D] getNet]
  lappend ports $record
}

# SPARE CLUSTERS
# Clusters of the spare map whose AOI22 and both NAND2 are still tied.
set spare_map $::env(FLOW_START)/spare_map.tsv
set stream [open $spare_map]
set clusters [dict create]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match cluster\t* $line]} {
    continue
  }
  lassign [split $line \t] cluster instance cell function x y orient net ties clock
  if {$net ne "-" || $ties eq "-"} {
    continue
  }
  dict set clusters $cluster [join [lrange [split $instance _] end-1 end] _] $instance
}
close $stream
set free_clusters [dict create]
dict for {cluster cells} $clusters {
  set complete 1
  foreach role {aoi22_0 nand2_0 nand2_1 tiehi_0} {
    if {![dict exists $cells $role] && $role ne "tiehi_0"} {
      set complete 0
    }
  }
  if {$complete} {
    dict set free_clusters $cluster [pin_xy [[$block findInst [dict get $cells aoi22_0]] findITerm A1]]
  }
}
puts "eco3: [dict size $free_clusters] of [dict size $clusters] clusters have the AOI22 and both NAND2 free"

# CLUSTER CHOICE
# The wire that a cluster adds to a port: for valid and sob, the way from the input register through the
# cluster to the word register less the way today, and the legs from the enable and the reset nets.
proc nearest_pin {net place} {
  set leg 1e12
  foreach iterm [$net getITerms] {
    set leg [expr {min($leg, [distance $place [pin_xy $iterm]])}]
  }
  return $leg
}

proc detour {record signal place} {
  set from [pin_xy [dict get $record $signal source]]
  set to [pin_xy [dict get $record $signal sink]]
  return [expr {[distance $from $place] + [distance $place $to] - [distance $from $to]}]
}

proc added_wire {record place} {
  return [expr {[detour $record valid $place] + [detour $record sob $place] + [nearest_pin [dict get $record enable] $place] \
    + [nearest_pin [dict get $record reset] $place]}]
}

set options {}
set port 0
foreach record $ports {
  dict for {cluster place} $free_clusters {
    lappend options [list [added_wire $record $place] $port $cluster]
  }
  incr port
}
set chosen [dict create]
set taken [dict create]
foreach option [lsort -real -index 0 $options] {
  lassign $option cost port cluster
  if {[dict exists $chosen $port] || [dict exists $taken $cluster]} {
    continue
  }
  dict set chosen $port $cluster
  dict set taken $cluster $port
}
if {[dict size $chosen] != 8} {
  stop "only [dict size $chosen] ports found a cluster"
}

# TIMING BEFORE
# Every endpoint that the nets to be changed reach, at SS for setup and at FF for hold, and at FF in shift
# mode for the scan paths.
proc endpoint_slacks {pins scene side} {
  set slacks [dict create]
  set paths [find_timing_paths -to $pins -scenes $scene -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

set sources {}
foreach record $ports {
  foreach net [list [[dict get $record valid source] getNet] [[dict get $record sob source] getNet] [dict get $record enable] [dict get $record reset]] {
    lappend sources [sta::db_to_sta_pin [driver_of $net]]
  }
}
set endpoints [get_fanout -from [lsort -unique $sources] -endpoints_only -flat]
set setup_before [endpoint_slacks $endpoints func_SS max]
set hold_before [endpoint_slacks $endpoints func_FF min]
set_mode shift
set shift_before [endpoint_slacks $endpoints shift_FF min]
set_mode func
puts "eco3: [llength $endpoints] endpoints reached, [dict size $setup_before] timed for setup and [dict size $hold_before] for hold"

# REWIRING
# Per port the word register's D inputs take valid or disabled and sob or disabled. The AOI22 gives
# ~((~valid & enable) | reset) in place of the NOR2, with its fourth input tied high, and a NAND2 gives
# ~(~sob & enable) in place of the inverter. The replaced gates keep their inputs and lose their outputs.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set changed [dict create]
set extended [dict create]
set used {}
set legs {}

proc mark {net} {
  dict set ::changed [$net getName] $net
}

proc take_spare {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      mark [$iterm getNet]
      $iterm disconnect
    }
  }
  return $inst
}

# The replaced gate's output pin leaves its net, which goes with it.
proc release_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        stop "[$net getName] keeps other pins"
      }
      dict unset ::changed [$net getName]
      lappend ::released [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
set released {}

set port 0
foreach record $ports {
  set cluster [dict get $chosen $port]
  set cells [dict get $clusters $cluster]
  set place [dict get $free_clusters $cluster]
  set tie_high [$block findNet spare_${cluster}_tie_high]
  set enable [dict get $record enable]
  set reset [dict get $record reset]
  set valid_source [[dict get $record valid source] getNet]
  set sob_source [[dict get $record sob source] getNet]
  mark $tie_high
  foreach net [list $enable $reset $valid_source $sob_source] {
    dict set extended [$net getName] $net
  }
  set enable_leg [nearest_pin $enable $place]
  set reset_leg [nearest_pin $reset $place]

  # Valid
  set sink [dict get $record valid sink]
  set word [odb::dbNet_create $block eco3_port${port}_slice_valid_d]
  mark $word
  set gate [take_spare [dict get $cells aoi22_0]]
  [$gate findITerm A1] connect $valid_source
  [$gate findITerm A2] connect $enable
  [$gate findITerm B1] connect $reset
  [$gate findITerm B2] connect $tie_high
  set old [dict get $record valid driver]
  $sink disconnect
  release_output $old
  [$gate findITerm Y] connect $word
  $sink connect $word
  lappend used [list [$gate getName] $port "slice_valid D"]
  set valid_gate $gate

  # Sob
  set sink [dict get $record sob sink]
  set word [odb::dbNet_create $block eco3_port${port}_slice_sob_d]
  mark $word
  set gate [take_spare [dict get $cells nand2_1]]
  [$gate findITerm A] connect $sob_source
  [$gate findITerm B] connect $enable
  set old_sob [dict get $record sob driver]
  $sink disconnect
  release_output $old_sob
  [$gate findITerm Y] connect $word
  $sink connect $word
  lappend used [list [$gate getName] $port "slice_sob D"]

  foreach signal {valid sob} inst [list $valid_gate $gate] replaced [list $old $old_sob] {
    set from [pin_xy [dict get $record $signal source]]
    set to [pin_xy [dict get $record $signal sink]]
    set leg_in [distance $from $place]
    set leg_out [distance $place $to]
    set before [distance $from $to]
    puts "eco3: port $port $signal on $cluster: [$inst getName] in place of [$replaced getName], [um $leg_in] um from the input register,\
      [um $leg_out] um to the word register, [um $before] um between them"
    lappend legs [list $port $signal $cluster [$inst getName] [$replaced getName] [um $leg_in] [um $leg_out] [um $before]]
  }
  puts "eco3: port $port legs from the enable net [um $enable_leg] um and from the reset net [um $reset_leg] um"
  lappend legs [list $port enable $cluster - - [um $enable_leg] - -] [list $port reset $cluster - - [um $reset_leg] - -]
  incr port
}

# START CELLS KEPT
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
  }
}
if {$moved || [dict size $start_places] != [llength [$block getInsts]]} {
  stop "$moved cells changed and the count went from [dict size $start_places] to [llength [$block getInsts]]"
}

# CHANGED NETS
# New nets and the tie nets lose their wires and are routed whole. The nets that only gained spare inputs
# keep their wires, and the routing step joins the new pins to the nearest of their old pins. Every other
# net keeps its wiring.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set stream [open $out/changed_nets.txt w]
dict for {name net} $changed {
  puts $stream $name
}
close $stream

set stream [open $out/extended_nets.txt w]
dict for {name net} $extended {
  if {[dict exists $changed $name]} {
    stop "$name both changes and gains pins"
  }
  set new {}
  set old {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend new $iterm
    } else {
      lappend old $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $new {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle [list [expr {$sum_x / [llength $new]}] [expr {$sum_y / [llength $new]}]]
  # An instance with a second pin on the net is passed over: the router would take that pin for free metal.
  set candidates {}
  foreach iterm $old {
    set same 0
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] eq $net} {
        incr same
      }
    }
    if {$same == 1} {
      lappend candidates [list [distance $middle [pin_xy $iterm]] $iterm]
    }
  }
  if {![llength $candidates]} {
    stop "$name has no old pin to join"
  }
  set nearest [lindex [lsort -real -index 0 $candidates] 0]
  set kept [lmap iterm [concat $new [lindex $nearest 1]] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  puts $stream [join [concat $name $kept] \t]
  puts "eco3: $name gains [llength $new] pins, joined at [lindex $kept end], [um [lindex $nearest 0]] um away"
}
close $stream
set stream [open $out/spares_used.tsv w]
puts $stream "# Generated by flow/eco_port_disable.tcl. Spare cells that ECO 3 uses."
puts $stream [join {instance port use} \t]
foreach entry $used {
  puts $stream [join $entry \t]
}
close $stream
puts "eco3: [llength $used] spare cells used, [dict size $changed] nets routed whole, [dict size $extended] nets joined to\
  new pins, [llength $released] nets of replaced gates removed"

# TIMING TABLE BEFORE
set stream [open $out/timing_before.tsv w]
puts $stream [join {endpoint setup_ss hold_ff shift_hold_ff} \t]
foreach pin $endpoints {
  set name [get_full_name $pin]
  set row [list $name]
  foreach table [list $setup_before $hold_before $shift_before] {
    lappend row [expr {[dict exists $table $name] ? [format %.1f [dict get $table $name]] : "-"}]
  }
  puts $stream [join $row \t]
}
close $stream

set stream [open $out/legs.tsv w]
puts $stream [join {port signal cluster spare replaced leg_in_um leg_out_um before_um} \t]
foreach entry $legs {
  puts $stream [join $entry \t]
}
close $stream

write_db $out/edited.odb
write_def $out/edited.def
puts "eco3: edited"
