# Units are those of the ASAP7 Liberty: ps and fF.

# CLOCKS
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional operation holds both scan controls low, as the system leaves them: the chains do not shift and the
# reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory macros have only a typical timing view, so their delays take a 10% derate instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" lane*]

# PORT BUDGETS
# Budgets count from the mean clock arrival at our registers. The flow reads this file again after clock tree
# synthesis, with ::clock_tree_built set to 1, so that at_mean_arrival can name a reference register of the built tree.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

# port<p>_* (FEC decoders)
set port_inputs [get_ports {port0_* port1_* port2_* port3_* port4_* port5_* port6_* port7_*}]
set_input_delay {*}$core_outside -max 360 $port_inputs
set_input_delay {*}$core_outside -min 0 $port_inputs

# lane<l>_* (reassembly engine)
set_input_delay {*}$core_outside -max 450 [get_ports {lane0_ready lane1_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {lane0_ready lane1_ready}]
set lane_outputs [get_ports -filter "direction == output" {lane0_* lane1_*}]
set_output_delay {*}$core_outside -max 450 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# apb_*
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan_in, scan_out
# The chains carry no data in functional operation, but their paths stay timed: the outside is given a fifth of
# the chain's clock period. Shift mode holds them to the tester's budget. Chain 15 is on clk_apb.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 160 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 160 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK DOMAIN CROSSINGS
# The APB bridge passes a level request into clk_core through a two-flop synchronizer, and its held address, data and
# direction stay stable until the synchronized acknowledge returns. Each path is bounded by one clk_core period.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Asynchronous crossing: a hold check between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The acknowledge returns through a two-flop synchronizer in clk_apb, and the read data and error it qualifies are
# held in clk_core registers until the request falls. Each path is bounded by one clk_apb period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Asynchronous crossing: a hold check between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# ASYNCHRONOUS RESETS
# The reset pins carry a nominal input delay only so that paths start at them; the bounds below govern.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_apb_n}]
# rst_core_n reaches only the first stage of its reset synchronizer in clk_core, so it is bounded like a crossing.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_core_n]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_apb_n reaches only the first stages of its reset synchronizers in clk_apb and clk_core. The clk_core
# period is the tighter bound of the two.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_apb_n]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_apb_n]
