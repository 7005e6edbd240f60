# Repair after the tree, with both corners loaded: slew and load, setup, then hold with a margin
source [file join [file dirname [info script]] load.tcl]
open_stage_corners 7_cts
set_wire_values
read_constraints_propagated -placement
set_dont_use $layout::dont_use
report_corners "after tree"

repair_design
set setup [timer_number [worst_slack -max] "the setup slack after the tree"]
if {$setup < $repair::setup_margin_placed} {
    repair_timing -setup -setup_margin $repair::setup_margin_placed
    report_corners "setup"
}
repair_timing -hold -hold_margin $repair::hold_margin
report_corners "hold"

global_connect
legalize
check_placement
estimate_parasitics -placement
report_corners "placed"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
save_stage 8_repair
