set_thread_count $::env(FLOW_THREADS)
source build/kit/kit.tcl
source build/timing_views/views.tcl
set out $::env(FLOW_OUT)
set corner $::env(HANDOFF_CORNER)

# ONE CORNER PER SESSION
# With several corners loaded, a timing model takes the slow clock-to-output at every corner, which hides
# hold at the level above.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $timing_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_FINAL)/final.odb

# PARASITICS
# The set's own parasitics, extracted as the sign-off timing extracts them. The layout tool's own extraction
# read 6 ps less setup slack at SS, so the models would not agree with the SPEF beside them.
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS WITHOUT THE DRIVING CELL
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name tephra_ebuf_$corner $out/tephra_ebuf_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef $out/tephra_ebuf.lef
}
