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

# OCV as at the block. The model's delay arcs come out at nominal delay and only its checks
# carry the block's 5%, so the top derates the model like its own cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
