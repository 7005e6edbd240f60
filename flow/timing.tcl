# Timing at placement, slow corner, with wires estimated from the placement and ideal clocks
source [file join [file dirname [info script]] load.tcl]
open_stage 5_place
read_constraints
set_wire_values
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
set report [file join $layout_dir timing_place.rpt]
report_worst_slack -max -digits 3 > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $report
