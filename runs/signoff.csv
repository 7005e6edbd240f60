name,figure,value
rpr,bench_latency_excess_cycles,112
rpr,bench_pixels_per_cycle,1
rpr,cell_area_um2,447094
rpr,core_area_um2,3.74893e+06
rpr,die_area_um2,3.83562e+06
rpr,excepted_endpoints,4315
rpr,exceptions,14
rpr,hold_slack_ns,0.090497
rpr,latency_spread_cycles,0
rpr,max_delays_ns,89.158
rpr,period_ns,12.121
rpr,power_mw,189.935
rpr,setup_slack_ns,1.21267
rpr,synth_cells,26303
rpr,timed_endpoints,29739
rpr,wire_length_um,2.24676e+06
rpr_soft,bench_latency_excess_cycles,112
rpr_soft,bench_pixels_per_cycle,1
rpr_soft,cell_area_um2,482214
rpr_soft,core_area_um2,3.74893e+06
rpr_soft,die_area_um2,3.83562e+06
rpr_soft,excepted_endpoints,4713
rpr_soft,exceptions,14
rpr_soft,hold_slack_ns,0.086653
rpr_soft,latency_spread_cycles,0
rpr_soft,max_delays_ns,89.158
rpr_soft,period_ns,12.121
rpr_soft,power_mw,190.36
rpr_soft,setup_slack_ns,0.249845
rpr_soft,synth_cells,29048
rpr_soft,timed_endpoints,31915
rpr_soft,wire_length_um,2.37582e+06
