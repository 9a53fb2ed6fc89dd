name,figure,value
tephra_ebuf,bench_close_to_line_cycles,16
tephra_ebuf,bench_cycles,10159
tephra_ebuf,bench_lane_gbps,284.16
tephra_ebuf,cell_area_um2,15433.7
tephra_ebuf,core_area_um2,59432.9
tephra_ebuf,die_area_um2,61805
tephra_ebuf,excepted_endpoints,450
tephra_ebuf,exceptions,18
tephra_ebuf,hold_slack_ns,0.00156
tephra_ebuf,max_delays_ns,10.9009
tephra_ebuf,period_ns,0.9009
tephra_ebuf,power_mw,90.4234
tephra_ebuf,setup_slack_ns,0.038114
tephra_ebuf,synth_cells,65526
tephra_ebuf,timed_endpoints,119646
tephra_ebuf,wire_length_um,885630
tephra_ebuf-1g11,bench_close_to_line_cycles,16
tephra_ebuf-1g11,bench_cycles,19926
tephra_ebuf-1g11,bench_lane_gbps,284.16
tephra_ebuf-1g11,cell_area_um2,16720.4
tephra_ebuf-1g11,core_area_um2,59432.9
tephra_ebuf-1g11,die_area_um2,61805
tephra_ebuf-1g11,excepted_endpoints,450
tephra_ebuf-1g11,exceptions,18
tephra_ebuf-1g11,hold_slack_ns,0.005425
tephra_ebuf-1g11,max_delays_ns,10.9009
tephra_ebuf-1g11,period_ns,0.9009
tephra_ebuf-1g11,power_mw,87.5077
tephra_ebuf-1g11,setup_slack_ns,0.074065
tephra_ebuf-1g11,synth_cells,72697
tephra_ebuf-1g11,timed_endpoints,121902
tephra_ebuf-1g11,wire_length_um,930598
tephra_ebuf-1g25,bench_close_to_line_cycles,16
tephra_ebuf-1g25,bench_cycles,20641
tephra_ebuf-1g25,bench_lane_gbps,320
tephra_ebuf-1g25,cell_area_um2,16707.8
tephra_ebuf-1g25,core_area_um2,59432.9
tephra_ebuf-1g25,die_area_um2,61805
tephra_ebuf-1g25,excepted_endpoints,448
tephra_ebuf-1g25,exceptions,18
tephra_ebuf-1g25,hold_slack_ns,0.007094
tephra_ebuf-1g25,max_delays_ns,10.8
tephra_ebuf-1g25,period_ns,0.8
tephra_ebuf-1g25,power_mw,89.6533
tephra_ebuf-1g25,setup_slack_ns,0.026935
tephra_ebuf-1g25,synth_cells,72847
tephra_ebuf-1g25,timed_endpoints,121901
tephra_ebuf-1g25,wire_length_um,935577
tephra_ebuf-compact,bench_close_to_line_cycles,16
tephra_ebuf-compact,bench_cycles,20641
tephra_ebuf-compact,bench_lane_gbps,320
tephra_ebuf-compact,cell_area_um2,16862.4
tephra_ebuf-compact,core_area_um2,52605.6
tephra_ebuf-compact,die_area_um2,54689.4
tephra_ebuf-compact,excepted_endpoints,448
tephra_ebuf-compact,exceptions,18
tephra_ebuf-compact,hold_slack_ns,0.00734
tephra_ebuf-compact,max_delays_ns,10.8
tephra_ebuf-compact,period_ns,0.8
tephra_ebuf-compact,power_mw,89.4854
tephra_ebuf-compact,setup_slack_ns,0.033086
tephra_ebuf-compact,synth_cells,72847
tephra_ebuf-compact,timed_endpoints,120141
tephra_ebuf-compact,wire_length_um,884707
tephra_ebuf-eco1,bench_close_to_line_cycles,16
tephra_ebuf-eco1,bench_cycles,19926
tephra_ebuf-eco1,bench_lane_gbps,284.16
tephra_ebuf-eco1,cell_area_um2,15434.7
tephra_ebuf-eco1,core_area_um2,59432.9
tephra_ebuf-eco1,die_area_um2,61805
tephra_ebuf-eco1,excepted_endpoints,450
tephra_ebuf-eco1,exceptions,18
tephra_ebuf-eco1,hold_slack_ns,0.00156
tephra_ebuf-eco1,max_delays_ns,10.9009
tephra_ebuf-eco1,period_ns,0.9009
tephra_ebuf-eco1,power_mw,86.5333
tephra_ebuf-eco1,setup_slack_ns,0.038114
tephra_ebuf-eco1,synth_cells,66127
tephra_ebuf-eco1,timed_endpoints,119646
tephra_ebuf-eco1,wire_length_um,885681
tephra_ebuf-eco2,bench_close_to_line_cycles,16
tephra_ebuf-eco2,bench_cycles,19926
tephra_ebuf-eco2,bench_lane_gbps,284.16
tephra_ebuf-eco2,cell_area_um2,15553
tephra_ebuf-eco2,core_area_um2,59432.9
tephra_ebuf-eco2,die_area_um2,61805
tephra_ebuf-eco2,excepted_endpoints,450
tephra_ebuf-eco2,exceptions,18
tephra_ebuf-eco2,hold_slack_ns,0.00156
tephra_ebuf-eco2,max_delays_ns,10.9009
tephra_ebuf-eco2,period_ns,0.9009
tephra_ebuf-eco2,power_mw,86.6486
tephra_ebuf-eco2,setup_slack_ns,0.038114
tephra_ebuf-eco2,synth_cells,66127
tephra_ebuf-eco2,timed_endpoints,119646
tephra_ebuf-eco2,wire_length_um,886504
tephra_ebuf-eco3,bench_close_to_line_cycles,16
tephra_ebuf-eco3,bench_cycles,19926
tephra_ebuf-eco3,bench_lane_gbps,284.16
tephra_ebuf-eco3,cell_area_um2,15553
tephra_ebuf-eco3,core_area_um2,59432.9
tephra_ebuf-eco3,die_area_um2,61805
tephra_ebuf-eco3,excepted_endpoints,450
tephra_ebuf-eco3,exceptions,18
tephra_ebuf-eco3,hold_slack_ns,0.00156
tephra_ebuf-eco3,max_delays_ns,10.9009
tephra_ebuf-eco3,period_ns,0.9009
tephra_ebuf-eco3,power_mw,86.6605
tephra_ebuf-eco3,setup_slack_ns,0.038112
tephra_ebuf-eco3,synth_cells,66005
tephra_ebuf-eco3,timed_endpoints,119646
tephra_ebuf-eco3,wire_length_um,887224
