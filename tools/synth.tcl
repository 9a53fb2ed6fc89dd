# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SKID_LINES THREADS RTL_FILES...
lassign $argv out_dir skid_lines threads
set rtl_files [lrange $argv 3 end]
set_thread_count $threads
source build/kit/kit.tcl

# LIBRARIES
# LVT comes first, so it sets the units (ps, fF); the macros' views in ns come last.
read_liberty [concat $kit_libs(SS) $kit_macro_libs]
read_lef $kit_tech_lef
read_lef $kit_cell_lefs
read_lef $kit_macro_lefs

# CELL CHOICE
# Every register must have a scan twin (DFFHQN to SDFH), so flops with Q, falling edges, asynchronous
# set or clear, and latches are barred. Scan flops come in after the floorplan, and clock gates only where
# the RTL instantiates them.
# The smallest drive strengths (xp, x1p) are barred for routing, as the platform does.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
}

# Each constant output gets its own tie cell, so scan stitching can cut scan_out loose.
set_tie_cells -per_port

# REGISTERS
# Registers keep their RTL names and the stored polarity, for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
read_rtl -top tephra_ebuf -parameter SKID_LINES=$skid_lines $rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages

# REPORTS AND NETLIST
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/tephra_ebuf.v
