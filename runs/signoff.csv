name,figure,value
rpr,bench_latency_excess_cycles,112
rpr,bench_pixels_per_cycle,1
rpr,cell_area_um2,440763
rpr,core_area_um2,4.23811e+06
rpr,die_area_um2,4.33088e+06
rpr,excepted_endpoints,4317
rpr,exceptions,14
rpr,hold_slack_ns,0.022711
rpr,latency_spread_cycles,0
rpr,max_delays_ns,89.158
rpr,period_ns,12.121
rpr,power_mw,194.624
rpr,setup_slack_ns,0.493234
rpr,synth_cells,26390
rpr,timed_endpoints,29549
rpr,wire_length_um,1.9697e+06
