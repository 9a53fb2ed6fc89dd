set_thread_count $::env(FLOW_THREADS)
read_db $::env(NETLIST_DB)

# Taps, fill and decaps have no function and no model, so they stay out of the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
        || [regexp {^(DECAP|FILLER)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
