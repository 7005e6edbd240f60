name,figure,value
rpr,bench_latency_excess_cycles,112
rpr,bench_pixels_per_cycle,1
rpr,cell_area_um2,567013
rpr,core_area_um2,3.74893e+06
rpr,die_area_um2,3.83562e+06
rpr,excepted_endpoints,2784
rpr,exceptions,14
rpr,hold_slack_ns,0.086184
rpr,latency_spread_cycles,0
rpr,max_delays_ns,89.158
rpr,period_ns,12.121
rpr,power_mw,194.515
rpr,setup_slack_ns,0.123496
rpr,synth_cells,32643
rpr,timed_endpoints,36784
rpr,wire_length_um,2.67768e+06
rpr_soft,bench_latency_excess_cycles,112
rpr_soft,bench_pixels_per_cycle,1
rpr_soft,cell_area_um2,560839
rpr_soft,core_area_um2,3.74893e+06
rpr_soft,die_area_um2,3.83562e+06
rpr_soft,excepted_endpoints,2657
rpr_soft,exceptions,14
rpr_soft,hold_slack_ns,0.089911
rpr_soft,latency_spread_cycles,0
rpr_soft,max_delays_ns,89.158
rpr_soft,period_ns,12.121
rpr_soft,power_mw,194.047
rpr_soft,setup_slack_ns,0.613388
rpr_soft,synth_cells,32779
rpr_soft,timed_endpoints,34695
rpr_soft,wire_length_um,2.75918e+06
