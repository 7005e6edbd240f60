# Floorplan on the base's: outline, rows, tracks, macros, pins and keep-outs as the base has them,
# and placement regions made anew for this netlist's cells
source [file join [file dirname [info script]] load.tcl]

read_lefs
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $layout::top
set block [ord::get_db_block]
set db [ord::get_db]
source [file join $layout_dir base_floorplan.tcl]

# Outline and core
lassign $base_die die_x0 die_y0 die_x1 die_y1
lassign $base_core core_x0 core_y0 core_x1_dbu core_y1_dbu
initialize_floorplan -site $layout::site \
    -die_area [list [to_um $die_x0] [to_um $die_y0] [to_um $die_x1] [to_um $die_y1]] \
    -core_area [list [to_um $core_x0] [to_um $core_y0] [to_um $core_x1_dbu] [to_um $core_y1_dbu]]
foreach track $layout::tracks {
    lassign $track layer x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# The rows and tracks that the kit's commands made must be the base's
set rows {}
foreach row [$block getRows] {
    lappend rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
        [$row getSiteCount] [$row getSpacing]]
}
if {$rows ne $base_rows} {
    fail "the rows differ from the base's: [llength $rows] against [llength $base_rows]"
}
set tracks {}
foreach grid [$block getTrackGrids] {
    set x [$grid getGridX]
    set y [$grid getGridY]
    lappend tracks [list [[$grid getTechLayer] getName] [lindex $x 0] [llength $x] [lindex $x end] \
        [lindex $y 0] [llength $y] [lindex $y end]]
}
if {[lsort -index 0 $tracks] ne $base_tracks} {
    fail "the tracks differ from the base's"
}

# Macros where the base has them
foreach macro $base_macros {
    lassign $macro name master orient x0 y0 x1 y1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        fail "the base's macro $name ($master) is not in this netlist"
    }
    place_macro -macro_name $name -location [list [to_um $x0] [to_um $y0]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
        fail "$name stands at [$box xMin] [$box yMin], not at the base's $x0 $y0"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        fail "macro [$inst getName] has no place in the base"
    }
}

# Pins, shape for shape
foreach pin $base_pins {
    lassign $pin name status layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "the base's pin $name is not a port of this netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        fail "port [$bterm getName] has no pin in the base"
    }
}

# Channel keep-outs
foreach keepout $base_blockages {
    lassign $keepout x0 y0 x1 y1 soft max_density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
        $blockage setSoft
    }
    if {$max_density > 0} {
        $blockage setMaxDensity $max_density
    }
}
puts [format "Taken from the base: die %.2f x %.2f um, %d rows, %d macros, %d pin shapes, %d keep-outs" \
    [to_um [expr {$die_x1 - $die_x0}]] [to_um [expr {$die_y1 - $die_y0}]] [llength $rows] \
    [llength $base_macros] [llength $base_pins] [llength $base_blockages]]

# What the regions need of the floorplan, read back from it
set margin_x [to_um $core_x0]
set margin_y [to_um $core_y0]
set core_x1 [to_um $core_x1_dbu]
set core_y1 [to_um $core_y1_dbu]
set row $layout::row_height
set prev [instances_matching $floorplan::prev_rams]
set stripe [instances_matching $floorplan::stripe_rams]
set next [instances_matching $floorplan::next_rams]
set vote [instances_matching $floorplan::vote_ram]
set vote_box [[lindex $vote 0] getBBox]
set y_vote [to_um [$vote_box yMin]]
set vote_h [to_um [$vote_box dy]]
set gap_west [lindex $floorplan::column_gaps 0]
set x_col0 [tcl::mathfunc::min {*}[lmap inst [concat $prev $stripe $next] {to_um [[$inst getBBox] xMin]}]]
set west_x1 [expr {$x_col0 - $gap_west}]

set west_regions $soft::regions
set capture_density $soft::capture_density
set output_patterns $soft::output_cells
set output_density $soft::output_density
set output_cones $soft::output_cones
source [file join $flow_dir regions.tcl]
source [file join $flow_dir region_boxes.tcl]

save_stage 1_floorplan
