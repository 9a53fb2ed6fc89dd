set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# MACROS
# A macro must stay where the floorplan fixed it: inside the core, on the manufacturing grid and clear of
# every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set reasons {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend reasons "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend reasons "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend reasons "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst} {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend reasons "overlaps [$other getName]"
      }
    }
  }
  if {[llength $reasons]} {
    incr illegal
    puts "illegal macro [$inst getName]: [join $reasons {, }]"
  }
}
puts "layout check: [llength $macros] macros, $illegal illegal"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "layout check: $open_supplies supply pins unconnected"

# SIGNAL ROUTES
set unrouted 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "unrouted net [$net getName]"
    }
  } else {
    incr routed
  }
}
puts "layout check: $routed nets routed, $unrouted unrouted"

# ROUTER RULES
drt::check_drc -output_file $out/drc.rpt
