# Global route of the placed design: congestion, overflow and timing on the routes
source [file join [file dirname [info script]] load.tcl]
open_stage 5_place
read_constraints
set_wire_values

# Layer adjustments are set here alone, since the placer reads them as well and swells cells by them
foreach {layer adjustment} $route::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $layout_dir $route::congestion_report]
global_route -congestion_report_file $congestion -allow_congestion -verbose
set report [open $congestion]
puts "Global route: [regexp -all {violation type} [read $report]] gcell edges over capacity, listed in $congestion"
close $report

estimate_parasitics -global_routing
report_wns
report_tns

save_stage 6_groute
