set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl
source build/timing_views/views.tcl
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

# DESIGN AT ONE CORNER
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $timing_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# CONSTRAINTS AS THE FLOW READS THEM
# The layout's one extraction serves every corner and mode: the kit has a single set of extraction rules.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# REFERENCE SLACK
set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "handoff_sdc: $mode $corner setup_wns $setup hold_wns $hold"
set stream [open $work/${mode}_$corner.slack.tsv w]
puts $stream "setup_wns\t$setup\nhold_wns\t$hold"
close $stream

# CONSTRAINTS AS READ
write_sdc -no_timestamp -digits 4 $work/${mode}_$corner.written.sdc

# CLOCK ARRIVAL AT EACH REFERENCE REGISTER
# Port delays count from a register's clock pin; its arrivals turn them into figures against the clock port.
set text [read [set stream [open $work/${mode}_$corner.written.sdc]]]
close $stream
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
set stream [open $work/${mode}_$corner.arrivals.tsv w]
puts $stream "pin\tmax_rise\tmin_rise"
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  puts $stream "$name\t[format %.4f [get_property $pin arrival_max_rise]]\t[format %.4f [get_property $pin arrival_min_rise]]"
}
close $stream
