set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl
source $::env(FLOW_FLOORPLAN)/floorplan_data.tcl

# SCRATCH SESSION
# Read from the DEF, because the router keeps no other net's wiring as it stands. Only the changed nets'
# wires leave this session; the edited database keeps everything else.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $out/edited.def
set block [ord::get_db_block]

proc stop {message} {
  puts "eco3: STOP $message"
  exit 1
}

set changed [dict create]
set stream [open $out/changed_nets.txt]
while {[gets $stream name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "changed net $name is not in the edited layout"
  }
  dict set changed $name $net
}
close $stream

# NETS THAT GAIN PINS
# Each keeps its wires as special shapes of its own, and only its new pins and the old pin nearest to them
# stay on it here, so that the router joins the new pins to the old wiring and nothing else.
set extended [dict create]
set stream [open $out/extended_nets.txt]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set net [$block findNet [lindex $fields 0]]
  if {$net eq "NULL"} {
    stop "net [lindex $fields 0] is not in the edited layout"
  }
  dict set extended [lindex $fields 0] [lrange $fields 1 end]
}
close $stream

# HELD NETS
# Every other signal and clock net becomes special, its wires and vias copied as special shapes, so that the
# router sees them as fixed metal and routes around them.
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
proc copy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set boxes 0
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $::iterator $wire
  while {[odb::dbWireShapeItr_next $::iterator $::shape]} {
    if {[odb::dbShape_isVia $::shape]} {
      lassign [odb::dbShape_getViaXY $::shape] x y
      set via [odb::dbShape_getTechVia $::shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $::shape]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [odb::dbShape_getTechLayer $::shape] [odb::dbShape_xMin $::shape] \
        [odb::dbShape_yMin $::shape] [odb::dbShape_xMax $::shape] [odb::dbShape_yMax $::shape] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  return $boxes
}

set held 0
set boxes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  if {[dict exists $extended $name]} {
    incr boxes [copy_wire $net]
    set kept [dict get $extended $name]
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $kept} {
        $iterm disconnect
      }
    }
    if {[llength [$net getITerms]] != [llength $kept]} {
      stop "net $name keeps [llength [$net getITerms]] pins, not [llength $kept]"
    }
    continue
  }
  $net setSpecial
  incr held
  incr boxes [copy_wire $net]
}
puts "eco3: $held nets held as special shapes, $boxes shapes in all, [dict size $changed] nets to route whole and\
  [dict size $extended] to join to new pins"

# ROUTING OF THE CHANGED NETS
# Up to M5, so that the masks from V5 up stay as they are.
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1 -bottom_routing_layer M1 -top_routing_layer M5

set unrouted 0
foreach name [concat [dict keys $changed] [dict keys $extended]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco3: $name has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  stop "$unrouted changed nets were not routed"
}
# TOUCHED OBJECTS
# The used spares and every new wire and via, for the DRC windows. A joined net's old wires are not new.
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set stream [open $out/touched.tsv w]
puts $stream [join {kind name xmin ymin xmax ymax} \t]
set used [open $out/spares_used.tsv]
while {[gets $used line] >= 0} {
  set name [lindex [split $line \t] 0]
  if {[string match #* $line] || $name eq "instance"} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  puts $stream [join [list cell $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $used
set segments 0
foreach name [concat [dict keys $changed] [dict keys $extended]] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    puts $stream [join [list wire $name [um [odb::dbShape_xMin $shape]] [um [odb::dbShape_yMin $shape]] \
      [um [odb::dbShape_xMax $shape]] [um [odb::dbShape_yMax $shape]]] \t]
    incr segments
  }
}
close $stream
puts "eco3: $segments new wire and via shapes listed for the DRC windows"

write_def $out/routed.def
puts "eco3: routed"
