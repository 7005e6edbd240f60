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
# Static in use, but timed like the west streams here so that each gets a buffer tree
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -max 5.5 $test_pins
set_input_delay {*}$clk_edge -min 0.0 $test_pins

# Scan ports
# Also timed here, so that the first and last flop of each chain have a clocked path and get
# hold repair. A chain runs on either clock, so both clocks are named.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
foreach edge [list $clk_edge $reg_clk_edge] {
    set_input_delay {*}$edge -max 5.5 -add_delay $scan_in
    set_input_delay {*}$edge -min 0.0 -add_delay $scan_in
    set_output_delay {*}$edge -max 6.0 -add_delay $scan_out
    set_output_delay {*}$edge -min 0.0 -add_delay $scan_out
}
