# Floorplan: outline from the measured cell area, macro rows, regions, pins and channel keep-outs
source [file join [file dirname [info script]] load.tcl]

read_lefs
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $layout::top
set block [ord::get_db_block]
set db [ord::get_db]

# Cell area of the netlist, with the growth of the scan swap
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set twin_name [scan_twin $master]
    if {$twin_name ne ""} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            fail "[$master getName] of [$inst getName] has no scan twin $twin_name in the library"
        }
        set twin_area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# Taps take a share of every row, so the free area is sized for cells and taps together
set tap_master [$db findMaster $taps::tap_cell]
set tap_share [expr {[to_um [$tap_master getWidth]] / $taps::step}]
set free_area [expr {($cell_area + $scan_growth) * $floorplan::placement_growth / ($floorplan::utilization - $tap_share)}]
puts [format "Cell area %.0f um2, scan swap %.0f um2, taps %.1f%%, free area %.0f um2" \
    $cell_area $scan_growth [expr {100 * $tap_share}] $free_area]

# Macros
set prev [instances_matching $floorplan::prev_rams]
set stripe [instances_matching $floorplan::stripe_rams]
set next [instances_matching $floorplan::next_rams]
set vote [instances_matching $floorplan::vote_ram]
foreach {role found count} [list prev $prev 3 stripe $stripe 3 next $next 3 vote $vote 1] {
    if {[llength $found] != $count} {
        fail "found [llength $found] $role macros, expected $count"
    }
}
set ram_master [[lindex $stripe 0] getMaster]
set ram_w [to_um [$ram_master getWidth]]
set ram_h [to_um [$ram_master getHeight]]
foreach inst [concat $prev $next] {
    if {[$inst getMaster] ne $ram_master} {
        fail "[$inst getName] is a [[$inst getMaster] getName], not a [$ram_master getName]"
    }
}
set vote_w [to_um [[[lindex $vote 0] getMaster] getWidth]]
set vote_h [to_um [[[lindex $vote 0] getMaster] getHeight]]
set macro_area 0.0
foreach inst [concat $prev $stripe $next $vote] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Lowest position at or above bottom whose edges cut least into global-route cells
proc gcell_snap {bottom height} {
    set gcell $floorplan::gcell
    set best_cost $gcell
    set best_y $bottom
    for {set step 0} {$step < round($gcell * 100)} {incr step} {
        set y [expr {$bottom + $step * 0.01}]
        set top_cut [expr {fmod($y + $height, $gcell)}]
        if {$top_cut < 0.005} {
            set top_cut $gcell
        }
        set bottom_cut [expr {$gcell - fmod($y, $gcell)}]
        set cost [expr {max($top_cut, $bottom_cut)}]
        if {$cost < $best_cost - 1e-6} {
            set best_cost $cost
            set best_y $y
        }
    }
    return [expr {round($best_y * 100) / 100.0}]
}

# Macro rows, stacked from the south edge channel up
set margin_x $floorplan::core_margin_x
set margin_y $floorplan::core_margin_y
set y_next [gcell_snap [expr {$margin_y + $floorplan::edge_channel}] $ram_h]
set y_stripe [gcell_snap [expr {$y_next + $ram_h + $floorplan::write_channel}] $ram_h]
set y_prev [gcell_snap [expr {$y_stripe + $ram_h + $floorplan::read_channel}] $ram_h]
set y_vote [gcell_snap [expr {$margin_y + $floorplan::edge_channel}] $vote_h]
set row $layout::row_height
set core_h [expr {ceil(($y_prev + $ram_h + $floorplan::north_channel - $margin_y) / $row) * $row}]

# Width of the frozen outline, which must hold the west zone and the three columns
set site $layout::site_width
lassign $floorplan::column_gaps gap_west gap_01 gap_12
set width_for_area [expr {($free_area + $macro_area) / $core_h}]
set width_for_macros [expr {$vote_w + $floorplan::vote_room + $gap_west + $gap_01 + $gap_12 + 3 * $ram_w + $floorplan::east_zone}]
set core_w $floorplan::core_width
if {$core_w < $width_for_macros} {
    fail [format "the core width %.2f um is under the %.2f um that the macros need" $core_w $width_for_macros]
}
puts [format "Frozen core width %.2f um; the area alone would ask for %.0f um" $core_w $width_for_area]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set core_x1 [expr {$margin_x + $core_w}]
set core_y1 [expr {$margin_y + $core_h}]
puts [format "Core %.2f x %.2f um (%.3f mm2, aspect %.2f), die %.2f x %.2f um" \
    $core_w $core_h [expr {$core_w * $core_h / 1e6}] [expr {$core_w / $core_h}] $die_w $die_h]

initialize_floorplan -site $layout::site \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y $core_x1 $core_y1]
foreach track $layout::tracks {
    lassign $track layer x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Columns from the east edge, on the site grid west of their place, so that no gap shrinks
proc on_sites {x} {
    set site $layout::site_width
    set margin $floorplan::core_margin_x
    expr {$margin + floor(($x - $margin) / $site + 1e-6) * $site}
}
set x_col2 [on_sites [expr {$core_x1 - $floorplan::east_zone - $ram_w}]]
set x_col1 [on_sites [expr {$x_col2 - $gap_12 - $ram_w}]]
set x_col0 [on_sites [expr {$x_col1 - $gap_01 - $ram_w}]]
set west_x1 [expr {$x_col0 - $gap_west}]
# The vote macro stands flush with the west core edge, which leaves its unit the whole 120 um
# between the macro and the first column. Centred in the zone, the unit had 60 um on either side
# and packed the mouth of the write channel to overflow.
set x_vote $margin_x

source [file join $flow_dir macros.tcl]

set west_regions $floorplan::regions
set capture_density $floorplan::capture_density
set output_patterns $floorplan::output_cells
set output_density $floorplan::output_density
set output_cones {}
source [file join $flow_dir regions.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir region_boxes.tcl]

# Channel mouths: where a column gap, or the east zone, crosses a channel between macro rows
set crossings_x [list \
    $west_x1 $x_col0 \
    [expr {$x_col0 + $ram_w}] $x_col1 \
    [expr {$x_col1 + $ram_w}] $x_col2 \
    [expr {$x_col2 + $ram_w}] $core_x1]
set crossings_y [list \
    $margin_y $y_next \
    [expr {$y_next + $ram_h}] $y_stripe \
    [expr {$y_stripe + $ram_h}] $y_prev \
    [expr {$y_prev + $ram_h}] $core_y1]
foreach {x0 x1} $crossings_x {
    foreach {y0 y1} $crossings_y {
        set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
        $blockage setSoft
    }
}

save_stage 1_floorplan
