# The base's floorplan as Tcl data for another revision's stage 1, in database units
source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOORPLAN_FROM)
set block [ord::get_db_block]
set data [file join $layout_dir base_floorplan.tcl]
set out [open $data.new w]
puts $out "# Written by flow/floorplan_export.tcl from $::env(FLOORPLAN_FROM)"

# Outline and core
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [list set base_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
puts $out [list set base_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

# Rows and tracks, to hold the new ones to
set rows {}
foreach row [$block getRows] {
    lappend rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
        [$row getSiteCount] [$row getSpacing]]
}
puts $out [list set base_rows $rows]
set tracks {}
foreach grid [$block getTrackGrids] {
    set x [$grid getGridX]
    set y [$grid getGridY]
    lappend tracks [list [[$grid getTechLayer] getName] [lindex $x 0] [llength $x] [lindex $x end] \
        [lindex $y 0] [llength $y] [lindex $y end]]
}
puts $out [list set base_tracks [lsort -index 0 $tracks]]

# Macros by their outline, which place_macro takes as the location
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $out [list set base_macros $macros]

# Pin shapes
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [$bterm getName] [$bpin getPlacementStatus] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
puts $out [list set base_pins $pins]

# Placement keep-outs
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] \
        [$blockage getMaxDensity]]
}
puts $out [list set base_blockages $blockages]
close $out
file rename -force $data.new $data

puts [format "Base floorplan: %d rows, %d track grids, %d macros, %d pin shapes, %d keep-outs" \
    [llength $rows] [llength $tracks] [llength $macros] [llength $pins] [llength $blockages]]
