# Taps and end caps; rows are cut around the macros with their halo
source [file join [file dirname [info script]] load.tcl]
open_stage 1_floorplan

tapcell -distance $taps::distance \
    -tapcell_master $taps::tap_cell \
    -endcap_master $taps::endcap_cell \
    -halo_width_x $floorplan::halo \
    -halo_width_y $floorplan::halo

# Share of the rows that the taps take, against the floorplan's allowance
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
set tap_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $taps::tap_cell} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        incr tap_count
    }
}
set master [[ord::get_db] findMaster $taps::tap_cell]
puts [format "%d taps take %.2f%% of the rows; the floorplan allowed %.2f%%" $tap_count \
    [expr {100 * $tap_area / $row_area}] [expr {100 * [to_um [$master getWidth]] / $taps::step}]]

save_stage 2_taps
