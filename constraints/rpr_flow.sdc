# Layout flow: one file for both modes. It has the function clocks and leaves scan_en and
# test_mode free, so that placement and repair also see the scan paths and the reset bypass.
# Hold does not depend on the period, so its repair covers shift too. Sign-off times each mode
# from its own file, which holds both pins by case analysis.
set clk_period 12.121
set reg_clk_period 37.037

set here [file dirname [info script]]
source [file join $here rpr.sdc]
source [file join $here rpr_ports.sdc]

# Test pins
# Static in use, but scan_en is timed like the west streams here so that it gets a buffer tree
set_input_delay {*}$clk_edge -max 5.5 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_en]
# test_mode only switches the reset synchronizers' bypass, which no functional or shift path
# crosses at speed, so like rst_n it keeps a bound of one period and no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# Scan ports
# Also timed here, so that the first and last flop of each chain have a clocked path and get
# hold repair. A chain runs on either clock, so both clocks are named. They shift at 40 ns, so
# no outside delay is taken from the period: the reg_clk chain's first flop sits at the north
# edge, 1.5 mm from its pin, and a 5.5 ns budget on the 12.121 ns clock made it the worst path.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
foreach edge [list $clk_edge $reg_clk_edge] {
    set_input_delay {*}$edge -max 0.0 -add_delay $scan_in
    set_input_delay {*}$edge -min 0.0 -add_delay $scan_in
    set_output_delay {*}$edge -max 0.0 -add_delay $scan_out
    set_output_delay {*}$edge -min 0.0 -add_delay $scan_out
}
