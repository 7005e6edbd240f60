# Placement regions of the floorplan for the netlist's own cells: the west zone's units, read
# capture beside each macro, the write paths and the output assembly. The caller has placed the
# macros and sets west_regions, capture_density, output_patterns, output_cones and output_density.

# West-zone regions, each the zone's full width, stacked north from the vote macro in data-flow
# order: the correlation array, then the selector, whose block table the output path reads
# from the read channel beside it
set region_w [expr {$west_x1 - $margin_x}]
set region_y1 [expr {$margin_y + ceil(($y_vote + $vote_h + $gap_west - $margin_y) / $row) * $row}]
set room_y1 [expr {$core_y1 - $floorplan::north_channel}]
set region_box {}
foreach {name pattern density} $west_regions {
    set members {}
    foreach inst [instances_matching $pattern] {
        if {![string match $floorplan::wrapper_cells [$inst getName]]} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        fail "no cells match $pattern for the $name region"
    }
    set area [placed_area $members]
    set region_y0 $region_y1
    set region_y1 [expr {$region_y0 + ceil($area / $density / $region_w / $row) * $row}]
    if {$region_y1 > $room_y1} {
        fail [format "the %s region needs the west zone up to %.0f um, past the %.0f um there are" $name $region_y1 $room_y1]
    }
    puts [format "%s region %.0f x %.0f um for %d cells of %.0f um2 (%.0f%% full)" $name \
        $region_w [expr {$region_y1 - $region_y0}] [llength $members] $area \
        [expr {100 * $area / ($region_w * ($region_y1 - $region_y0))}]]
    dict set region_box $name [list $region_y0 $region_y1]

    set region [odb::dbRegion_create $block ${name}_region]
    set group [odb::dbGroup_create $region ${name}_group]
    foreach inst $members {
        $group addInst $inst
    }
}

# A region in a band of whole rows along the given pins, on the side of the macro that the pins
# face, deep enough for the members at the density, and at least min_rows deep
proc pin_band {label region_name members pins macro density {min_rows 1}} {
    set row $::row
    set margin_y $::margin_y
    set x0 [tcl::mathfunc::min {*}[lmap box $pins {to_um [$box xMin]}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $pins {to_um [$box xMax]}]]
    set pin_y [to_um [[lindex $pins 0] yMin]]
    set depth [expr {max($min_rows, ceil([placed_area $members] / $density / ($x1 - $x0) / $row)) * $row}]
    set box [$macro getBBox]
    if {abs($pin_y - [to_um [$box yMax]]) < abs($pin_y - [to_um [$box yMin]])} {
        set y0 [expr {$margin_y + ceil(([to_um [$box yMax]] + $floorplan::halo - $margin_y) / $row) * $row}]
        set y1 [expr {$y0 + $depth}]
    } else {
        set y1 [expr {$margin_y + floor(([to_um [$box yMin]] - $floorplan::halo - $margin_y) / $row) * $row}]
        set y0 [expr {$y1 - $depth}]
    }
    puts [format "%s %.0f x %.0f um at %.2f %.2f for %d cells" $label \
        [expr {$x1 - $x0}] $depth $x0 $y0 [llength $members]]
    set region [odb::dbRegion_create [ord::get_db_block] $region_name]
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region ${region_name}_group]
    foreach inst $members {
        $group addInst $inst
    }
}

# Read capture: each macro wrapper's cells (the read-data flops) in a strip along the macro's read
# pins, so that the half-period read reaches them and they share a clock leaf with the macro.
# Left free, the capture flops of the outer columns drifted to the bank multiplexer over the
# middle column and overflowed the read channel there.
foreach macro [concat $prev $stripe $next $vote] {
    set name [$macro getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set members {}
    foreach inst [instances_matching $wrapper.*] {
        if {![[$inst getMaster] isBlock]} {
            lappend members $inst
        }
    }
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[string match $floorplan::read_pins [[$iterm getMTerm] getName]]} {
            lappend pins [$iterm getBBox]
        }
    }
    if {![llength $members] || ![llength $pins]} {
        fail "$name has no wrapper cells or no pins $floorplan::read_pins"
    }
    pin_band "$wrapper capture region" ${wrapper}_capture $members $pins $macro $capture_density
}

# Write paths: one band a strip, along the write pins of its three macros
foreach {strip patterns} $floorplan::write_paths {
    set members {}
    foreach pattern $patterns {
        lappend members {*}[instances_matching $pattern]
    }
    set pins {}
    foreach macro [set $strip] {
        foreach iterm [$macro getITerms] {
            if {[string match $floorplan::write_pins [[$iterm getMTerm] getName]]} {
                lappend pins [$iterm getBBox]
            }
        }
    }
    if {![llength $members] || ![llength $pins]} {
        fail "the $strip write path has no cells or no pins $floorplan::write_pins"
    }
    pin_band "$strip write path" ${strip}_write $members $pins [lindex [set $strip] 0] $floorplan::write_density 2
}

# Combinational cells that feed the given registers, back to the next register, macro or group
proc fanin_cone {registers} {
    set cone [dict create]
    set front $registers
    while {[llength $front]} {
        set next_front {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set cell [$driver getInst]
                    set master [$cell getMaster]
                    if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock] ||
                        [$cell getGroup] ne "NULL" || [dict exists $cone [$cell getName]]} {
                        continue
                    }
                    dict set cone [$cell getName] $cell
                    lappend next_front $cell
                }
            }
        }
        set front $next_front
    }
    dict values $cone
}

# Output assembly: the east end of the read channel, clear of the capture strips
set members {}
foreach pattern $output_patterns {
    lappend members {*}[instances_matching $pattern]
}
if {![llength $members]} {
    fail "no cells match the output assembly"
}
set cone_registers {}
foreach pattern $output_cones {
    lappend cone_registers {*}[instances_matching $pattern]
}
set cone [fanin_cone $cone_registers]
if {[llength $cone]} {
    puts "output assembly takes [llength $cone] cells of logic ahead of [llength $cone_registers] registers"
    lappend members {*}$cone
}
set output_y0 [to_um [[[lindex $stripe 0] getBBox] yMax]]
set output_y1 [to_um [[[lindex $prev 0] getBBox] yMin]]
foreach region [$block getRegions] {
    if {![string match *_capture [$region getName]]} {
        continue
    }
    foreach box [$region getBoundaries] {
        if {[to_um [$box yMin]] >= $output_y0 && [to_um [$box yMax]] <= $output_y1} {
            if {[to_um [$box yMin]] - $output_y0 < $output_y1 - [to_um [$box yMax]]} {
                set output_y0 [to_um [$box yMax]]
            } else {
                set output_y1 [to_um [$box yMin]]
            }
        }
    }
}
set output_x1 [expr {$core_x1 - $floorplan::east_zone}]
set output_x0 [expr {$output_x1 - ceil([placed_area $members] / $output_density / ($output_y1 - $output_y0))}]
# The read channel starts at column 0, and a longer region would reach into the west zone's
if {$output_x0 < $x_col0} {
    set output_x0 $x_col0
    puts [format "output assembly stops at column 0, %.0f%% full" \
        [expr {100 * [placed_area $members] / ($output_x1 - $output_x0) / ($output_y1 - $output_y0)}]]
}
puts [format "output assembly %.0f x %.0f um at %.2f %.2f for %d cells" [expr {$output_x1 - $output_x0}] \
    [expr {$output_y1 - $output_y0}] $output_x0 $output_y0 [llength $members]]
set region [odb::dbRegion_create $block output_region]
odb::dbBox_create $region [um $output_x0] [um $output_y0] [um $output_x1] [um $output_y1]
set group [odb::dbGroup_create $region output_group]
foreach inst $members {
    $group addInst $inst
}

lassign [dict get $region_box corr] corr_y0 corr_y1
set region_cy [expr {($corr_y0 + $corr_y1) / 2}]
