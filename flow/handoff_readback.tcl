set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl
set handoff $::env(HANDOFF_DIR)
set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "readback: FAIL $text"
}

# The read-back and the flow's own timing may differ by this much (ps): their figures are rounded to
# hundredths of a ps, and a gap beyond it means that a view has lost part of the timing.
set slack_tolerance 2.0

# REDUCED KIT AT SS
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
  read_liberty $lib
}

# PIN ORDER
set stream [open floorplan/pin_order.csv]
set order {}
foreach line [split [read $stream] \n] {
  set fields [split $line ,]
  if {[llength $fields] == 6 && [lindex $fields 0] ne "pin" && ![string match #* $line]} {
    dict set order [lindex $fields 0] [lrange $fields 3 5]
  }
}
close $stream

# DIE OF THE ROUTED LAYOUT
set stream [open $::env(HANDOFF_DEF)]
while {[gets $stream line] >= 0} {
  regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
  if {[regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $stream
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]

# ABSTRACT
if {[catch {read_lef $handoff/tephra_ebuf.lef} error]} {
  miss "LEF does not load: $error"
}
set master [[ord::get_db] findMaster tephra_ebuf]
if {$master eq "NULL"} {
  miss "LEF has no macro tephra_ebuf"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    miss "LEF SIZE $width BY $height, die of the routed layout $die_width BY $die_height"
  }

  # Every signal pin of the pin order, on its layer and edge, in its order.
  set found {}
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    if {![dict exists $order $name]} {
      miss "LEF pin $name is not in the pin order"
      continue
    }
    lassign [dict get $order $name] edge rank layer
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    set side [expr {$x < 0.5 ? "west" : ($x > $width - 0.5 ? "east" : ($y > $height - 0.5 ? "north" : "south"))}]
    if {[[$shape getTechLayer] getName] ne $layer || $side ne $edge} {
      miss "LEF pin $name is on [[$shape getTechLayer] getName] at the $side edge, the pin order has $layer on the $edge"
    }
    dict lappend found $edge [list $rank [expr {$edge eq "north" ? $x : -$y}] $name]
    incr signal_pins
  }
  foreach name [dict keys $order] {
    if {[$master findMTerm $name] eq "NULL"} {
      miss "LEF has no pin $name"
    }
  }
  dict for {edge pins} $found {
    set by_rank [lmap pin [lsort -integer -index 0 $pins] { lindex $pin 2 }]
    set by_place [lmap pin [lsort -real -index 1 $pins] { lindex $pin 2 }]
    if {$by_rank ne $by_place} {
      miss "LEF pins on the $edge edge are not in the pin order"
    }
  }
  puts "readback: LEF [$master getName] $width x $height um, $signal_pins signal pins against [dict size $order] in the pin order"
}

# TIMING VIEWS
foreach corner {SS TT FF} {
  if {[catch {read_liberty $handoff/tephra_ebuf_$corner.lib} error]} {
    miss "Liberty at $corner does not load: $error"
  } elseif {[get_lib_cells -quiet tephra_ebuf_$corner/tephra_ebuf] eq ""} {
    miss "Liberty at $corner has no cell tephra_ebuf"
  } else {
    puts "readback: Liberty tephra_ebuf_$corner loaded"
  }
}

# NETLIST, RESOLVED CONSTRAINTS AND PARASITICS
# Every message of the two readers is kept, so that a warning fails the read-back.
read_verilog $handoff/tephra_ebuf.v
link_design tephra_ebuf
utl::teeStringBegin
read_sdc $handoff/tephra_ebuf_func_SS.sdc
read_spef $handoff/tephra_ebuf_SS.spef
set messages [utl::teeStringEnd]
foreach warning [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL)[^\n]*} $messages] {
  miss "reading the SDC and SPEF: $warning"
}

# SLACK AGAINST THE FLOW'S OWN TIMING
set stream [open $::env(HANDOFF_REFERENCE)]
set reference [dict create {*}[read $stream]]
close $stream
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach {kind value key} [list setup $setup setup_wns hold $hold hold_wns] {
  set flow [dict get $reference $key]
  set gap [expr {$value - $flow}]
  puts [format "readback: func SS worst %s slack %.2f ps, the flow's own %.2f ps, gap %.2f ps (at most %.1f)" \
    $kind $value $flow $gap $slack_tolerance]
  if {abs($gap) > $slack_tolerance} {
    miss "func SS worst $kind slack [format %.2f $value] ps is [format %.2f $gap] ps from the flow's own"
  }
}

if {[llength $failures]} {
  puts "readback: FAIL ([llength $failures] misses)"
  exit 1
}
puts "readback: PASS"
