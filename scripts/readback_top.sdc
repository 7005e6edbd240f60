# Read-back top: the block's clocks at its mode's periods, ideal
set mode $::env(READBACK_MODE)
if {$mode eq "shift"} {
    set clk_period 40.0
    set reg_clk_period 40.0
} else {
    set clk_period 12.121
    set reg_clk_period 37.037
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# No derates here: the model already carries the block's 5% on its paths
