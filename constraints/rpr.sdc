# Constraints shared by every mode; the mode's file sets clk_period, reg_clk_period and its case analysis first

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Drive and load at every port, clocks and resets included
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Resets
# Assertion is asynchronous and release is synchronized in the clk domain, so the raw reset only needs a bound
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The raw reset has no clock, so it has no hold or removal check either
set_false_path -hold -from [get_ports rst_n]
# The port reset is asynchronous in the same way, bounded by one reg_clk period
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
# No hold or removal check on the raw port reset
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The request crosses into clk through a two-flop synchronizer, and the held address and data are read only after it, so one clk period bounds them
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge and core-ready cross into reg_clk through two-flop synchronizers, and the read data is taken only after the acknowledge, so one reg_clk period bounds them
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between the asynchronous clocks in this direction either
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Scan ports
# The specification gives the chains' ports no budget, so they are bounded like asynchronous inputs, by one clk period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_in*]
# The same bound on the chains' outputs
set_max_delay -ignore_clock_latency $clk_period -to [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
# Their views are typical only. Delays and checks are first scaled by the standard cells' own
# ratio between the corner and typical, and then get the 10% margin. corner_ratio.py measures
# the ratio from the summed delays of ten common cells at 0.1 ns and 5 fF: 1.810 for
# ss_100C_1v60 and 0.662 for ff_n40C_1v95. A derate may not favour either side, so the slow
# corner scales only the late delays and the checks, and the fast corner only the early delays.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
switch $corner_role {
    slow {
        set macro_early 0.900
        set macro_late 1.991
        set macro_check 1.991
    }
    fast {
        set macro_early 0.596
        set macro_late 1.100
        set macro_check 1.100
    }
    default {
        set macro_early 0.900
        set macro_late 1.100
        set macro_check 1.100
    }
}
set macro_views [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -early $macro_early $macro_views
set_timing_derate -cell_delay -late $macro_late $macro_views
set_timing_derate -cell_check -early $macro_check $macro_views
set_timing_derate -cell_check -late $macro_check $macro_views

# Slew
# The macros' own limit of 0.04 ns on address and mask pins is met by no cell of the kit, so
# sign-off holds those pins to this design limit instead, which their library gives its other pins
set_max_transition 0.5 [current_design]
