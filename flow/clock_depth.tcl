source build/kit/kit.tcl

# CLOCK TREE DEPTH
# Walks clk_core from its port through buffers, inverters and clock gates, as the clock check does, and
# writes for each sink the cells on its branch from the port. clock_depth.py joins this with the clock
# check's arrivals. Needs only the layout: no timing views, no parasitics.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

set block [ord::get_db_block]
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set stream [open $::env(CLOCK_DEPTH_OUT) w]
puts $stream "sink\tx\ty\tdepth\tbranch"
set front [list [list [[$block findBTerm clk_core] getNet] {}]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net branch
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [output_of $inst]
      set master [[$inst getMaster] getName]
      if {$output ne "" && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        lappend next [list [$output getNet] [concat $branch [list "[$inst getName]/[[$output getMTerm] getName]"]]]
      } else {
        lassign [$inst getLocation] x y
        puts $stream "[$inst getName]/[[$iterm getMTerm] getName]\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]\t[llength $branch]\t[join $branch ,]"
      }
    }
  }
  set front $next
}
close $stream
