# Mode shift: both clocks shift the chains at 25 MHz
set clk_period 40.0
set reg_clk_period 40.0

# Test pins
# Held high in shift, which selects the chains and hands both resets to the tester
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] rpr.sdc]

# Functional ports
# The specification gives the stream and register inputs no budget in shift, where they carry nothing, so they are only bounded
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {stripe_* prev_* next_* reg_req reg_write reg_addr* reg_wdata*}]
# The functional outputs only follow the shifting registers, and are bounded in the same way
set_max_delay -ignore_clock_latency $clk_period -to [get_ports {out_* reg_ack reg_rdata*}]
