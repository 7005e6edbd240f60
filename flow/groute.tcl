# Global route of the placed design: congestion, overflow and timing on the routes
source [file join [file dirname [info script]] load.tcl]
open_stage 5_place
read_constraints
set_wire_values

# Layer adjustments are set here alone, since the placer reads them as well and swells cells by them
global_route_counted [file join $layout_dir $route::congestion_report]

estimate_parasitics -global_routing
report_wns
report_tns

save_stage 6_groute
