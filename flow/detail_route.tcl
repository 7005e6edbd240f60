# Detailed route on met1 to met4, once global route has next to no overflow and timing nearly met
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir detours.tcl]

set status [open [file join $layout_dir 9_global_route.status]]
set found [dict create {*}[read $status]]
close $status
foreach name {overflow setup hold} {
    timer_number [expr {[dict exists $found $name] ? [dict get $found $name] : ""}] "the global route's $name"
}
if {[dict get $found overflow] > $route::most_overflow} {
    fail "global route left [dict get $found overflow] gcell edges over capacity, more than $route::most_overflow"
}
# Setup counts without the paths from the test pins, which sign-off holds constant
if {[dict get $found setup] < $route::least_setup || [dict get $found hold] < $route::least_hold} {
    fail "timing at global route is too far off for detailed routing: setup [dict get $found setup], hold [dict get $found hold]"
}

open_stage_corners 9_global_route
set_wire_values
read_constraints_propagated -global_routing

set drc [file join $layout_dir route_drc.rpt]
file delete $drc
route_detailed $drc 1

set antennas [finish_routes $drc]

puts "Antenna violations after detailed route: $antennas"
save_stage 10_detail_route

# The last route's report holds only what that route left, not the repairs and reroutes after it
puts "Router violations after detailed route: [saved_violations 10_detail_route]"
