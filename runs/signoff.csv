name,figure,value
rpr,bench_latency_excess_cycles,112
rpr,bench_pixels_per_cycle,1
rpr,cell_area_um2,437009
rpr,core_area_um2,3.74893e+06
rpr,die_area_um2,3.83562e+06
rpr,excepted_endpoints,4327
rpr,exceptions,14
rpr,hold_slack_ns,0.092549
rpr,latency_spread_cycles,0
rpr,max_delays_ns,89.158
rpr,period_ns,12.121
rpr,power_mw,189.493
rpr,setup_slack_ns,0.224373
rpr,synth_cells,26303
rpr,timed_endpoints,29747
rpr,wire_length_um,2.25843e+06
rpr_soft,bench_latency_excess_cycles,112
rpr_soft,bench_pixels_per_cycle,1
rpr_soft,cell_area_um2,479530
rpr_soft,core_area_um2,3.74893e+06
rpr_soft,die_area_um2,3.83562e+06
rpr_soft,excepted_endpoints,4625
rpr_soft,exceptions,14
rpr_soft,hold_slack_ns,0.086679
rpr_soft,latency_spread_cycles,0
rpr_soft,max_delays_ns,89.158
rpr_soft,period_ns,12.121
rpr_soft,power_mw,193.274
rpr_soft,setup_slack_ns,1.17313
rpr_soft,synth_cells,28037
rpr_soft,timed_endpoints,31127
rpr_soft,wire_length_um,2.28952e+06
