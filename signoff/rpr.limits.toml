# RPR, one flat level: the specification's limits
kind = "block"
kit = "sky130hd"

# twice the planned 33,000 cells
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM taken as 10 mW for power and IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# west streams
[[timing.port]]
name = ["stripe_*", "prev_*", "next_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# east stream
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# every other port and mode, clocks and resets included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_excess_cycles"
max = 128

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_excess_cycles - bench_min_latency_excess_cycles"
max = 0

# outline at 44% utilization, set at RTL freeze: the ten macros (2,751,559 um2) and the
# frozen design's 440,763 um2 of standard cells over 0.44 give a core of 3.754 mm2, about
# 2,740 x 1,370 um at 2:1; with the core margins the die is 3.842 mm2
[[goal]]
figure = "die_area_um2"
max = 3850000
