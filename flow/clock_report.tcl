source build/kit/kit.tcl
source build/timing_views/views.tcl
set corner $::env(CLOCK_CORNER)

# DESIGN
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $timing_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# PARASITICS
# One extraction serves every corner and mode: the kit has a single set of extraction rules. Make runs this
# part once for each layout, and the clock check, the path record and the hand-off set all read its SPEF.
if {[info exists ::env(CLOCK_EXTRACT)]} {
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $::env(CLOCK_EXTRACT)
  exit
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
report_clock_latency

# CLOCK NETWORK
# Walks each clock from its port through buffers, inverters and clock gates; every other load is a sink.
set block [ord::get_db_block]
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set stream [open $::env(CLOCK_OUT) w]
puts $stream "clock\tkind\tpin\tlate\tearly\tslew"
foreach clock {clk_core clk_apb} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set output [output_of $inst]
      set master [[$inst getMaster] getName]
      set through [expr {$output ne "" && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]}]
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set kind [expr {$through ? "tree" : "sink"}]
      puts $stream "$clock\t$kind\t$name\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]\t$slew"
      if {$through} {
        set out_name "[$inst getName]/[[$output getMTerm] getName]"
        set out_pin [get_pins $out_name]
        set slew [expr {max([get_property $out_pin slew_max_rise], [get_property $out_pin slew_max_fall])}]
        puts $stream "$clock\ttree\t$out_name\t[get_property $out_pin arrival_max_rise]\t[get_property $out_pin arrival_min_rise]\t$slew"
        lappend nets [$output getNet]
      }
    }
  }
}
close $stream
