# Mode func: both clocks at speed, scan and the reset bypass off
set clk_period 12.121
set reg_clk_period 37.037

# Test pins
# Held low in function, which removes the scan paths and the reset synchronizers' bypass
set_case_analysis 0 [get_ports {scan_en test_mode}]

set here [file dirname [info script]]
source [file join $here rpr.sdc]
source [file join $here rpr_ports.sdc]
