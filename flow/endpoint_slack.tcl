set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl

# DESIGN
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(SLACK_DB)
read_sdc constraints/func.sdc
source $kit_set_rc
estimate_parasitics -placement

# ENDPOINTS UNDER THE MARGIN
# One line an endpoint, with the start point of its worst path, in ps.
set margin $::env(SLACK_MARGIN)
set stream [open $::env(SLACK_OUT) w]
puts $stream "endpoint\tstartpoint\tslack_ps"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $stream "[get_full_name $end]\t[get_full_name $start]\t[format %.2f [get_property $path slack]]"
}
close $stream
puts "endpoint_slack: [llength $paths] endpoints under $margin ps"
