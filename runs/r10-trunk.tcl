# Kept with run r10: the trunk-and-arms script that was tried in the clock-tree stage and not
# taken (see r10-clock-tree.rst). It ran sourced from flow/cts.tcl before clock_tree_synthesis,
# which then took -clk_nets $tree_nets.
# Trunk and arms of clk, sourced by the clock-tree stage before the tree builder
# The sinks are gathered into arms by zone: bands of the west zone, and each channel between or
# beside the macro rows, cut at the middle column. Each arm has a tap at the centre of its sinks.
# The trunk runs from the clk pin north through its column gap to the channel of each tap, then
# along that channel, with a repeater every trunk_step um. The tree builder then builds below the
# taps only.

set clk_net [$block findNet clk]
set clk_pin [lindex [$clk_net getBTerms] 0]
set pin_box [[lindex [$clk_pin getBPins] 0] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Macro rows and columns, by query
set row_boxes {}
set column_boxes {}
foreach inst [instances_matching $floorplan::stripe_rams] {
    lappend column_boxes [list [to_um [[$inst getBBox] xMin]] [to_um [[$inst getBBox] xMax]]]
}
foreach pattern [list $floorplan::next_rams $floorplan::stripe_rams $floorplan::prev_rams] {
    set inst [lindex [instances_matching $pattern] 0]
    lappend row_boxes [list [to_um [[$inst getBBox] yMin]] [to_um [[$inst getBBox] yMax]]]
}
set column_boxes [lsort -real -index 0 $column_boxes]
set west_edge [expr {[lindex $column_boxes 0 0] - [lindex $floorplan::column_gaps 0] / 2.0}]
set middle_x [expr {([lindex $column_boxes 1 0] + [lindex $column_boxes 1 1]) / 2.0}]
set row_middles [lmap box $row_boxes {expr {([lindex $box 0] + [lindex $box 1]) / 2.0}}]

# The y of the channel that a point east of the west zone belongs to, and its name
proc channel_of {y} {
    global row_middles row_boxes
    set names {south write read north}
    for {set index 0} {$index < 3} {incr index} {
        if {$y < [lindex $row_middles $index]} {
            break
        }
    }
    if {$index == 0} {
        set y0 0.0
        set y1 [lindex $row_boxes 0 0]
    } elseif {$index == 3} {
        set y0 [lindex $row_boxes 2 1]
        set y1 [expr {[lindex $row_boxes 2 1] + $floorplan::north_channel}]
    } else {
        set y0 [lindex $row_boxes [expr {$index - 1}] 1]
        set y1 [lindex $row_boxes $index 0]
    }
    return [list [lindex $names $index] [expr {($y0 + $y1) / 2.0}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "[$net getName] has no driver"
}

# Clock gates with a large tree behind them drive it with the strongest gate
set upsized 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    if {[llength [[$output getNet] getITerms]] > $cts::strong_gate_fanout} {
        $inst swapMaster [[ord::get_db] findMaster $cts::strong_gate]
        incr upsized
    }
}
puts "Clock gates made stronger: $upsized"

# Arms
set west_bottom [expr {[lindex $row_boxes 0 0]}]
set west_top [to_um [[$block getCoreArea] yMax]]
set arms [dict create]
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $west_edge} {
        set band [expr {min($cts::west_bands - 1, max(0, int(($y - $west_bottom) / ($west_top - $west_bottom) * $cts::west_bands)))}]
        set arm west_$band
    } else {
        set arm [lindex [channel_of $y] 0]_[expr {$x < $middle_x ? "west" : "east"}]
    }
    # Clock gates get arms of their own. Sharing a leaf with registers, a gate was delayed with
    # them by the leaf balancing, and every register behind it moved later again.
    # A strong gate, with a large tree of its own, is fed by the trunk directly.
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq $cts::strong_gate} {
        set arm direct_[[$iterm getInst] getName]
    } elseif {[string match $cts::gate_cells $master]} {
        set arm gates_[lindex [split [[$iterm getInst] getName] .] 0]
    }
    dict lappend arms $arm [list $iterm $x $y]
}

# Taps at the centres of their sinks, and a chain of repeaters back to the pin
set trunk_pins {}
set tap_nets {}
dict for {arm sinks} $arms {
    set x 0.0
    set y 0.0
    set pins {}
    foreach sink $sinks {
        lassign $sink iterm sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    if {[string match direct_* $arm]} {
        set tap [[lindex $sinks 0 0] getInst]
        set tap_input [[[lindex $sinks 0 0] getMTerm] getName]
    } else {
        if {$x >= $west_edge} {
            set y [lindex [channel_of $y] 1]
        }
        insert_buffer -buffer_cell $cts::tap_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name tap_$arm -net_name tap_net_$arm
        set tap_net [[lindex $sinks 0 0] getNet]
        lappend tap_nets [$tap_net getName]
        set tap [driver_of $tap_net]
        set tap_input A
    }

    # Corners of the trunk's way, from the tap back to the pin: along the channel to the pin's
    # column gap, then south through the gap. West-zone arms leave the gap along the write
    # channel, which carries the least.
    if {$x < $west_edge} {
        set corner_y [lindex [channel_of [expr {[lindex $row_boxes 0 1] + 1}]] 1]
        set way [list [list $x $y] [list $west_edge $y] [list $west_edge $corner_y] [list $pin_x $corner_y] [list $pin_x $pin_y]]
    } else {
        set way [list [list $x $y] [list $pin_x $y] [list $pin_x $pin_y]]
    }
    set points {}
    set carry 0.0
    foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set at [expr {$cts::trunk_step - $carry}]
        while {$at < $length} {
            set share [expr {$at / $length}]
            lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
            set at [expr {$at + $cts::trunk_step}]
        }
        set carry [expr {$length - ($at - $cts::trunk_step)}]
    }
    set load $tap
    set input $tap_input
    set index 0
    foreach point $points {
        set name trunk_${arm}_$index
        insert_buffer -buffer_cell $cts::trunk_buffer -load_pins [get_pins [$load getName]/$input] -location $point \
            -buffer_name $name -net_name ${name}_net
        set load [driver_of [[$load findITerm $input] getNet]]
        set input A
        incr index
    }
    lappend trunk_pins [$load getName]/$input
    puts [format "arm %-12s %5d sinks, tap at %7.1f %7.1f, %d repeaters" $arm [llength $sinks] $x $y $index]
}

# Root at the pin, driving the first repeater of every arm
insert_buffer -buffer_cell $cts::root_buffer -load_pins [get_pins $trunk_pins] -location [list $pin_x [expr {$pin_y + 10}]] \
    -buffer_name clk_root -net_name clk_root_net
legalize

# The builder works below the taps, and below every clock gate and the register-port clock
set tree_nets $tap_nets
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend tree_nets [[$output getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
