# Units are those of the ASAP7 Liberty: ps and fF.

# CLOCKS
# The tester drives both clocks at 100 MHz while the chains shift; they stay asynchronous to each other.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds both scan controls high: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while the chains shift, so no register is cleared in mid-shift.
set_case_analysis 1 [get_ports rst_core_n]
# See the reason above: the APB reset is released during shift as well.
set_case_analysis 1 [get_ports rst_apb_n]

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
# As in functional mode, from the mean clock arrival at our registers; the flow reads this file again after
# clock tree synthesis with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

# scan_in, scan_out
# The tester's scan channels reach the block through the pad ring and the chip's test multiplexers, which we
# allow 3 ns of the 10 ns shift cycle each way. Chains 0 to 14 shift on clk_core, chain 15 on clk_apb.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Functional ports keep their functional budgets: they still reach flops in shift mode.
set port_inputs [get_ports {port0_* port1_* port2_* port3_* port4_* port5_* port6_* port7_*}]
set_input_delay {*}$core_outside -max 360 $port_inputs
set_input_delay {*}$core_outside -min 0 $port_inputs
set_input_delay {*}$core_outside -max 450 [get_ports {lane0_ready lane1_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {lane0_ready lane1_ready}]
set lane_outputs [get_ports -filter "direction == output" {lane0_* lane1_*}]
set_output_delay {*}$core_outside -max 450 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# CLOCK DOMAIN CROSSINGS
# No chain mixes clocks, so the only paths between the clocks are the functional crossings of the APB bridge,
# whose data the flops do not capture while scan_en is high. They keep the bound of one destination period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Asynchronous crossing: a hold check between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# See the reason above, for the acknowledge and read data into clk_apb.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Asynchronous crossing: a hold check between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
