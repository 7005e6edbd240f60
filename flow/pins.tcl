# Pins in the team's order, each group centred where its logic sits

# Order file: edge, group, ports; a bus is written name[msb:lsb]
set groups {}
set order [open [file join $flow_dir $floorplan::pin_order]]
foreach line [split [read $order] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set ports {}
    foreach item [lrange $line 2 end] {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $item -> base msb lsb]} {
            set step [expr {$msb >= $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            lappend ports $item
        }
    }
    lappend groups [list [lindex $line 0] [lindex $line 1] $ports]
}
close $order

# Every signal port exactly once
set listed {}
foreach group $groups {
    foreach port [lindex $group 2] {
        if {[dict exists $listed $port]} {
            fail "port $port is listed twice in $floorplan::pin_order"
        }
        if {[$block findBTerm $port] eq "NULL"} {
            fail "port $port of $floorplan::pin_order is not in the design"
        }
        dict set listed $port 1
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        fail "port [$bterm getName] is missing from $floorplan::pin_order"
    }
}

# Pitch along each edge, in tracks of the pin layer
proc track_pitch {layer direction} {
    foreach track $layout::tracks {
        if {[lindex $track 0] eq $layer} {
            return [lindex $track [expr {$direction eq "x" ? 2 : 4}]]
        }
    }
    fail "no tracks for $layer"
}
set side_pitch [expr {$floorplan::side_pin_tracks * [track_pitch $floorplan::side_pin_layer y]}]
set end_pitch [expr {$floorplan::end_pin_tracks * [track_pitch $floorplan::end_pin_layer x]}]
proc group_length {group pitch} {
    expr {([llength [lindex $group 2]] - 1) * $pitch}
}

# Centres of the groups
# West: the three streams around the correlation region's middle, previous to the north.
# East: the output at mid-height. North: the register port over the west zone.
# South: clocks, resets and test controls in the gap nearest the middle, up which the clock
# trunk runs, and the scan pairs spread over the rest of the edge.
set centre {}
set group_gap $floorplan::pin_group_gap
set west_groups [lsearch -all -inline -index 0 $groups west]
set west_length [expr {([llength $west_groups] - 1) * ($group_gap + $side_pitch)}]
foreach group $west_groups {
    set west_length [expr {$west_length + [group_length $group $side_pitch]}]
}
set y [expr {$region_cy + $west_length / 2}]
foreach group $west_groups {
    set length [group_length $group $side_pitch]
    dict set centre [lindex $group 1] [expr {$y - $length / 2}]
    set y [expr {$y - $length - $group_gap - $side_pitch}]
}
foreach group [lsearch -all -inline -index 0 $groups east] {
    dict set centre [lindex $group 1] [expr {($margin_y + $core_y1) / 2}]
}
foreach group [lsearch -all -inline -index 0 $groups north] {
    dict set centre [lindex $group 1] [expr {($margin_x + $west_x1) / 2}]
    if {[group_length $group $end_pitch] > $west_x1 - $margin_x} {
        fail "the north group [lindex $group 1] is wider than the west zone"
    }
}
set gap_middles [list [expr {$x_col0 - $gap_west / 2}] [expr {$x_col1 - $gap_01 / 2}] [expr {$x_col2 - $gap_12 / 2}]]
set clock_x [lindex $gap_middles 0]
foreach middle $gap_middles {
    if {abs($middle - $die_w / 2) < abs($clock_x - $die_w / 2)} {
        set clock_x $middle
    }
}
set south_groups [lsearch -all -inline -index 0 $groups south]
set clock_index [lsearch -index 1 $south_groups clock]
if {$clock_index < 0} {
    fail "$floorplan::pin_order has no south group named clock"
}
set clock_half [expr {[group_length [lindex $south_groups $clock_index] $end_pitch] / 2 + $group_gap}]
set before [lrange $south_groups 0 [expr {$clock_index - 1}]]
set after [lrange $south_groups [expr {$clock_index + 1}] end]
dict set centre clock $clock_x
foreach {part x0 x1} [list $before $margin_x [expr {$clock_x - $clock_half}] \
                          $after [expr {$clock_x + $clock_half}] $core_x1] {
    set count [llength $part]
    set index 0
    foreach group $part {
        dict set centre [lindex $group 1] [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}]
        incr index
    }
}

# Pins onto the die edge, on tracks
proc on_track {value layer direction} {
    foreach track $layout::tracks {
        if {[lindex $track 0] eq $layer} {
            set index [expr {$direction eq "x" ? 1 : 3}]
            set offset [lindex $track $index]
            set pitch [lindex $track [expr {$index + 1}]]
            return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
        }
    }
}
foreach group $groups {
    lassign $group edge name ports
    set middle [dict get $centre $name]
    if {$edge in {west east}} {
        set layer $floorplan::side_pin_layer
        set pitch $side_pitch
        set first [expr {$middle + [group_length $group $pitch] / 2}]
        set step [expr {-$pitch}]
    } else {
        set layer $floorplan::end_pin_layer
        set pitch $end_pitch
        set first [expr {$middle - [group_length $group $pitch] / 2}]
        set step $pitch
    }
    foreach port $ports {
        switch $edge {
            west { set location [list 0 [on_track $first $layer y]] }
            east { set location [list $die_w [on_track $first $layer y]] }
            north { set location [list [on_track $first $layer x] $die_h] }
            south { set location [list [on_track $first $layer x] 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set first [expr {$first + $step}]
    }
}

# Placed order, for the hand-off and the floorplan check
set record [open [file join $layout_dir rpr_pins.csv] w]
puts $record "edge,group,index,port,layer,x_um,y_um"
foreach group $groups {
    lassign $group edge name ports
    set index 0
    foreach port $ports {
        set bpin [lindex [[$block findBTerm $port] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2}]
        set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}]
        puts $record [format "%s,%s,%d,%s,%s,%.3f,%.3f" $edge $name $index $port \
            [[$box getTechLayer] getName] $x $y]
        incr index
    }
}
close $record
