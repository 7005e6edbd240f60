# ECO round on the routed database, run only where the extracted wires show a miss: clock leaves
# over the skew target, or setup or hold
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir balance.tcl]
source [file join $flow_dir detours.tcl]
open_stage_corners 10_detail_route
set_wire_values
set block [ord::get_db_block]

# Both corners from the kit's rules, read again after the constraints set their loads
proc extract_corners {} {
    foreach corner {slow fast} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [rc_rules $corner]
        set spef [file join $::layout_dir eco_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}
extract_corners
set ::clock_tree_built 1
read_constraints
extract_corners
report_corners "routed"

# The ECO holds slew under the constraints' 0.5 ns, to eco::max_slew, since sign-off's extraction
# read 0.54 ns where the flow read under 0.5 (r12). The limit is set once, at the start or
# before the repair rounds (eco::max_slew_from), and the helpers that mend slew check that it
# stands before they read the timer's violators against it.
if {$eco::max_slew_from ni {start repair}} {
    fail "eco::max_slew_from is '$eco::max_slew_from', neither start nor repair"
}
set max_slew_set 0
proc hold_max_slew {from} {
    if {$from eq $::eco::max_slew_from} {
        set_max_transition $::eco::max_slew [current_design]
        set ::max_slew_set 1
        puts "ECO slew limit from the $from: $::eco::max_slew ns"
    }
}

proc check_max_slew {helper} {
    if {!$::max_slew_set} {
        fail "$helper reads slews before the ECO's limit of $::eco::max_slew ns is set (eco::max_slew_from $::eco::max_slew_from)"
    }
}

# Pins over the slew limit now set, as instance and pin names, and the ports over it, each as
# often as the report lists it
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    set ports {}
    foreach line [lsearch -all -inline [split $text \n] *VIOLATED*] {
        # name, limit, slew, slack and the flag
        if {[llength $line] != 5} {
            fail "unparsed line of the slew report: $line"
        }
        foreach value [lrange $line 1 3] {
            timer_number $value "a slew or slack of the slew report ($line)"
        }
        set name [lindex $line 0]
        if {[string first / $name] < 0} {
            lappend ports $name
        } else {
            lappend pins $name
        }
    }
    list $pins $ports
}

proc net_of_pin {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# Pins over their slew limit, leaving out the ports and the buffers that drive them: the output
# ports' loads are the constraints' own, and their buffers are held
proc slew_misses {} {
    set misses 0
    foreach pin [lindex [slew_violators] 0] {
        set net [net_of_pin $pin]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            continue
        }
        incr misses
    }
    return $misses
}

# Cells as they stand (cell, location and orientation), to find the nets that an edit touches
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# An incremental global route opens once ahead of the edits that route_changes then routes
set incremental_open 0
set round_undone 0
# nets whose loads an edit changed without touching a cell on them, for route_changes
set pending_nets {}
proc open_incremental {} {
    if {!$::incremental_open} {
        global_route -start_incremental
        set ::incremental_open 1
    }
}

# Legalizations, each after taking out the delay cells that the last one found no place for. A
# cell of an earlier round that a trial put back can be listed too, and comes out the same way.
# The input nets of the cells taken out join the caller's dict of touched nets, by name. Returns
# whether the placement is legal, and the last message.
proc legalize_taking_out {touched_var} {
    upvar 1 $touched_var touched
    set report [file join $::layout_dir eco_unplaced.rpt]
    set message ""
    for {set attempt 1} {$attempt <= $::eco::legalize_attempts} {incr attempt} {
        file delete -force $report
        if {![catch {legalize $report} message]} {
            return [list 1 ""]
        }
        set unplaced [unplaced_delay_cells $report]
        if {![llength $unplaced]} {
            break
        }
        puts "ECO: legalizing failed ($message); [llength $unplaced] delay cells found no place and come out again"
        foreach inst $unplaced {
            set name [[take_out_cell $inst] getName]
            dict set touched $name $name
        }
    }
    return [list 0 $message]
}

# Delay cells that the legalizer's report lists as without a place. Empty unless the report
# exists, names at least one cell, and every cell that it names is a delay cell of the balancing.
proc unplaced_delay_cells {report} {
    if {![file exists $report]} {
        puts "ECO: the legalizer wrote no list of cells without a place"
        return {}
    }
    set block [ord::get_db_block]
    set file [open $report]
    set text [read $file]
    close $file
    # The report is JSON: each failure names its cell as a source of type inst
    set found {}
    foreach {match name} [regexp -all -inline {"type": *"inst", *"name": *"([^"]*)"} $text] {
        if {![string match clock_delay_* $name]} {
            puts "ECO: $name, not a delay cell, found no place"
            return {}
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "ECO: $name of $report is no cell of the design"
            return {}
        }
        dict set found $name $inst
    }
    if {![dict size $found]} {
        puts "ECO: no cell named in $report"
        return {}
    }
    return [dict values $found]
}

# Everything but new and resized cells stays put; the nets of all that changed lose their wires
# and are routed again
proc route_changes {before} {
    set ::incremental_open 0
    set block [ord::get_db_block]
    set locked {}
    set placed_at {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set placed_at $name [$inst getLocation]
        }
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
            continue
        }
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {![string match clock_delay_* $name] && [clock_sink $inst]} {
            dict set resized $name [dict get $before $name]
        }
    }
    set touched {}
    foreach net $::pending_nets {
        dict set touched [$net getName] $net
    }
    set ::pending_nets {}
    set ::round_undone 0
    # Delay cells that found no place come out alone, and the rest of the round stands. In the
    # dense west zone 7 of a round's 354 found none (run r26), and taking the whole round back
    # left the leaves 427 ps apart at ss.
    lassign [legalize_taking_out touched] legal message
    if {!$legal} {
        # no room for some of the round's cells: the round's delay cells come out again, so that
        # the layout stands as before it but for resized drivers, and the rounds stop there
        puts "ECO: legalizing failed ($message); the round's delay cells come out again"
        foreach net [recall_far_delay_cells $placed_at -1] {
            dict set touched [$net getName] $net
        }
        set ::round_undone 1
        lassign [legalize_taking_out touched] legal message
        if {!$legal} {
            fail "ECO: no legal placement with the round's delay cells taken out ($message)"
        }
    }
    # a cell taken back stands as before, but the incremental route took the wires off its nets
    # when its pins moved, so they are routed again in full
    set taken_back {}
    while {[llength [set taken [take_back_far_resizes $resized]]]} {
        foreach inst $taken {
            dict unset resized [$inst getName]
        }
        lappend locked {*}$taken
        lappend taken_back {*}$taken
        # the drivers put back at their size can leave delay cells beside them without a place
        # (12 in the soft layout of run r26), which come out as above
        lassign [legalize_taking_out touched] legal message
        if {!$legal} {
            fail "ECO: no legal placement with the drivers taken back ($message)"
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [recall_far_delay_cells $placed_at] {
        dict set touched [$net getName] $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
            $inst ni $taken_back} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    # by name, since a net that a taken-out cell drove is gone
    dict for {name net} $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file [file join $::layout_dir congestion_eco.rpt] -allow_congestion
    route_detailed [file join $::layout_dir route_drc_eco.rpt]
    reroute_detours [file join $::layout_dir route_drc_eco.rpt]
    close_route
    extract_corners
    puts "ECO: [dict size $touched] nets routed again"
}

# A cell with an input on a clock net: a register, or a cell of the tree
proc clock_sink {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Registers that a repair resized go back to their old cell, place and orientation where the
# legalizer moved them further than eco::resize_reach um, and stay there while the rest is
# legalized again, since their clock pins hang on leaves that are already balanced and routed.
# Balancing's delay cells are judged by balancing itself. The cells taken back.
proc take_back_far_resizes {resized} {
    set block [ord::get_db_block]
    set taken {}
    dict for {name old} $resized {
        lassign $old master location orient
        set inst [$block findInst $name]
        set distance [moved_um $inst $location]
        if {$distance <= $::eco::resize_reach} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus LOCKED
        lappend taken $inst
        puts [format "Resized cell %s taken back to %s: legalized %.1f um from its place" $name $master $distance]
    }
    return $taken
}

# The router can stop with violations left after routing a few nets again, and extraction then
# refuses the layout: with the SRAM drivers' moves bounded, a detour round in the base left 3
# shorts. It goes on from its own wires while some are left, and the stage stops if they stay.
proc close_route {} {
    for {set round 1} {[set left [detailed_route_num_drvs]] > 0} {incr round} {
        if {$round > $::eco::close_rounds} {
            fail "the router left $left violations after $::eco::close_rounds more routes"
        }
        puts "Router violations left: $left, routed again"
        route_detailed [file join $::layout_dir route_drc_eco.rpt]
    }
}

# Delay cells of balancing that the legalizer moved further than eco::delay_cell_reach um from
# where they were put come out again, their loads back on their input net: one moved 253 um
# from its leaf in the crowded bottom channel, and the cell put in front of it in the next round
# drove that wire at 1.27 ns of slew at ss. Their leaves stay early. The nets whose loads
# changed, for routing again.
proc recall_far_delay_cells {placed_at {reach ""}} {
    set nets {}
    if {$reach eq ""} {
        set reach $::eco::delay_cell_reach
        if {$reach <= 0} {
            return $nets
        }
    }
    set block [ord::get_db_block]
    dict for {name location} $placed_at {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match clock_delay_* $name]} {
            continue
        }
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set moved [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$moved <= [um $reach]} {
            continue
        }
        lappend nets [take_out_cell $inst]
        puts [format "Delay cell %s taken out: legalized %.0f um from its place" $name [to_um $moved]]
    }
    return $nets
}

# Drivers of the SRAMs' inputs. The SRAMs' views hold their pins to 0.04 ns, which no cell of
# the kit reaches, and the constraints hold them to 0.5 ns by a listed exception. Buffers and
# inverters that drive them are made at least eco::macro_input_drive strong where the pin's hold
# slack allows it, so that hold buffers keep their size. The weakest read a quarter more slew at
# sign-off than in the flow (r13: an inv_1 into prev_ram1 din0[4], 0.432 ns here, 0.538 there).
proc strengthen_macro_inputs {} {
    set block [ord::get_db_block]
    set done {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            # a tied pin has no hold check and reads INF, which stops the stage only where its
            # driver would be made stronger
            set slack [get_property $pin slack_min]
            if {[finite_number $slack] && $slack < $::eco::macro_input_hold} {
                continue
            }
            foreach driver [$net getITerms] {
                set cell [$driver getInst]
                if {![$driver isOutputSignal] || [dict exists $done [$cell getName]] ||
                    ![regexp {^(.*__(?:buf|inv|clkbuf|clkinv))_([0-9]+)$} [[$cell getMaster] getName] -> family size] ||
                    $size >= $::eco::macro_input_drive} {
                    continue
                }
                timer_number $slack "the hold slack at [get_full_name $pin], whose driver [$cell getName] would be made stronger,"
                set strong [[ord::get_db] findMaster ${family}_$::eco::macro_input_drive]
                if {$strong ne "NULL"} {
                    dict set done [$cell getName] [list [$cell getMaster] [$cell getLocation] [$cell getOrient]]
                    $cell swapMaster $strong
                }
            }
        }
    }
    return $done
}

# Legalizing is tried with every other cell held. Cells made stronger that it would move
# further than reach um go back to their old cell, and it is tried again without them until
# none moves further. Takes the old cell, place and orientation of each swap, leaves every swap
# at its old place for route_changes to legalize, and returns those kept.
proc bound_swap_moves {before swaps reach label} {
    set block [ord::get_db_block]
    while 1 {
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
                [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        legalize
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set far 0
        dict for {name old} $swaps {
            set inst [$block findInst $name]
            set distance [moved_um $inst [lindex $old 1]]
            if {$distance > $reach} {
                $inst swapMaster [lindex $old 0]
                dict unset swaps $name
                puts [format "%s %s taken back: legalized %.1f um from its place" $label $name $distance]
                incr far
            }
            $inst setOrient [lindex $old 2]
            $inst setLocation {*}[lindex $old 1]
        }
        if {!$far} {
            return $swaps
        }
    }
}

# Manhattan distance in um of a cell from a location
proc moved_um {inst location} {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# The count of cells that stand away from their old location, and the largest distance
proc report_moves {label olds} {
    set block [ord::get_db_block]
    set moved 0
    set largest 0.0
    dict for {name old} $olds {
        set distance [moved_um [$block findInst $name] [lindex $old 1]]
        if {$distance > 0} {
            incr moved
            set largest [expr {max($largest, $distance)}]
        }
    }
    puts [format "%s moved by legalizing: %d of %d, the largest %.1f um" $label $moved [dict size $olds] $largest]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock nets over eco::max_slew get eco::clock_slew_driver as their driver where it is larger.
# A buffer at a detoured clock net's far point was tried and left out: it delayed the leaves
# below it by up to 0.5 ns and balancing then failed to legalize. Opens the incremental global
# route before its first edit. The count of edits.
proc mend_clock_slews {} {
    if {$::eco::clock_slew_driver eq ""} {
        return 0
    }
    check_max_slew mend_clock_slews
    set strong [[ord::get_db] findMaster $::eco::clock_slew_driver]
    set nets {}
    foreach pin [lindex [slew_violators] 0] {
        set net [net_of_pin $pin]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    set edits 0
    dict for {name net} $nets {
        set inst [[net_driver $net] getInst]
        set master [[$inst getMaster] getName]
        # balancing's delay cells keep their size
        if {![string match *__clkbuf_* $master] || [string match clock_delay_* [$inst getName]]} {
            continue
        }
        if {$master ne [$strong getName] && [$strong getWidth] >= [[$inst getMaster] getWidth]} {
            open_incremental
            $inst swapMaster $strong
            incr edits
            puts "Clock driver [$inst getName] made [$strong getName]"
        }
    }
    return $edits
}

# A point of the net's routed wire furthest from both the driver and the furthest load
proc far_point {net driver load} {
    lassign [inst_centre [$driver getInst]] dx dy
    lassign [inst_centre [$load getInst]] lx ly
    set best ""
    set best_distance -1
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        set start [$path cget -point]
        set points [list [list [$start getX] [$start getY]]]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            lappend points [list [$point getX] [$point getY]]
        }
        # the far point can lie inside a long segment, so each is looked at in 16 steps
        for {set i 0} {$i < [llength $points]} {incr i} {
            lassign [lindex $points $i] x1 y1
            lassign [lindex $points [expr {max($i - 1, 0)}]] x0 y0
            for {set step 0} {$step <= 16} {incr step} {
                set x [expr {$x0 + ($x1 - $x0) * $step / 16}]
                set y [expr {$y0 + ($y1 - $y0) * $step / 16}]
                set distance [expr {min(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly))}]
                if {$distance > $best_distance} {
                    set best_distance $distance
                    set best [list $x $y]
                }
            }
        }
    }
    return $best
}

# An eco::detour_buffer at the far point of a net's wire, for the loads beyond it, where the
# wire runs more than ratio (eco::detour_ratio) times the way from the driver to its furthest
# load and at least length (eco::detour_length) um. Opens the incremental global route first. 1
# if it placed one.
set split_count 0
proc split_detour {net {ratio ""} {length ""}} {
    if {$ratio eq ""} {
        set ratio $::eco::detour_ratio
    }
    if {$length eq ""} {
        set length $::eco::detour_length
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    lassign [inst_centre [$driver getInst]] dx dy
    set furthest ""
    set reach 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            lassign [inst_centre [$iterm getInst]] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance >= $reach} {
                set reach $distance
                set furthest $iterm
            }
        }
    }
    set wire [[$net getWire] getLength]
    if {$furthest eq "" || $wire < [um $length] || $wire < $ratio * $reach} {
        return 0
    }
    lassign [far_point $net $driver $furthest] px py
    # the furthest load, and any other nearer the far point than the driver is
    set moved {}
    foreach iterm $loads {
        lassign [inst_centre [$iterm getInst]] x y
        if {$iterm eq $furthest || abs($x - $px) + abs($y - $py) < abs($dx - $px) + abs($dy - $py)} {
            lappend moved [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    open_incremental
    set name [$net getName]
    incr ::split_count
    insert_buffer -buffer_cell $::eco::detour_buffer -load_pins $moved -location [list [to_um $px] [to_um $py]] \
        -buffer_name detour_buffer_$::split_count -net_name detour_buffer_net_$::split_count
    puts [format "detour_buffer %d on %s, %.0f um of wire for %.0f um of way, at %.1f %.1f" $::split_count $name \
        [to_um $wire] [to_um $reach] [to_um $px] [to_um $py]]
    return 1
}

# Signal nets over eco::max_slew whose wire the router took the long way round, such as those
# from the vote unit to the pins on the vote SRAM's bottom edge, round the macro through the
# column gap: repair places its buffers on the straight way, which leads through the macro, so a
# buffer goes at the furthest point of the wire itself. With a ratio and length, any such net
# whose wire runs that far. The count of buffers.
proc detour_buffers {{ratio ""} {length ""}} {
    if {$::eco::detour_buffer eq ""} {
        return 0
    }
    check_max_slew detour_buffers
    set nets {}
    foreach pin [lindex [slew_violators] 0] {
        set net [net_of_pin $pin]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![llength [$net getBTerms]]} {
            dict set nets [$net getName] $net
        }
    }
    set count 0
    dict for {name net} $nets {
        incr count [split_detour $net $ratio $length]
    }
    return $count
}

# Output ports over eco::max_slew behind a cell that is no buffer get eco::port_buffer between
# them. The count of buffers.
proc port_buffers {} {
    if {$::eco::port_buffer eq ""} {
        return 0
    }
    check_max_slew port_buffers
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::eco::port_buffer]
    set count 0
    foreach port [lindex [slew_violators] 1] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        incr count
        set inst [odb::dbInst_create $block $master port_buffer_$count]
        set inner [odb::dbNet_create $block port_net_$count]
        # the port's net is held since placement, and stays so with the new buffer on it
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $driver disconnect
        $driver connect $inner
        [$inst findITerm A] connect $inner
        [$inst findITerm X] connect $net
        $net setDoNotTouch $held
        $inst setLocation {*}[[$driver getInst] getLocation]
        $inst setPlacementStatus PLACED
        puts "Port buffer $count for $port behind [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
    return $count
}

# Clock nets over the slew limit, before balancing and again after it
proc clock_slew_round {label} {
    set before [cell_states]
    set edits [mend_clock_slews]
    if {$edits} {
        route_changes $before
        report_corners $label
    }
    puts "Clock slew edits $label: $edits"
}
hold_max_slew start
clock_slew_round "clock slews"

# Clock leaves against the target at the slow corner
set balance_scene slow
set leaves [clock_leaves clk]
lassign [leaf_span $leaves] earliest latest
puts [format "ECO: clk leaves from %.3f to %.3f ns at the slow corner" $earliest $latest]
set skew_miss [expr {$latest - $earliest > $eco::leaf_spread}]
set timing_miss [expr {[timer_number [functional_slack slow] "the setup slack"] < 0 ||
    [timer_number [worst_slack -min] "the hold slack"] < 0 || [slew_misses]}]
if {!$skew_miss && !$timing_miss} {
    puts "ECO: nothing to mend"
    save_stage 11_eco
    puts "Router violations after the ECO: [saved_violations 11_eco]"
    exit
}

# With the trunk, rounds from the root down come first: the routed tree moves by groups (in the
# last trunk layout of run s4 the west zone's taps came out 0.13 to 0.16 ns earlier than
# placed, the macro leaves' buffers 0.1 to 0.2 ns later; run s5), which a chain high in the tree
# mends with few cells and few nets routed again. A round that widens the spread is taken back,
# and the rounds stop there.
if {$cts::trunk && $skew_miss} {
    set tree_delay [dict create {*}$cts::tap_delay_cells]
    lassign [tree_nodes clk] nodes roots
    set means [leaf_means $nodes]
    set latency [node_latencies $nodes $means]
    # a quantile, so that a few leaves that routing made late lose a padding cell instead of
    # setting the target for all
    set tree_goal [tree_quantile $means $eco::target_quantile]
    puts [format "ECO tree target %.3f ns" $tree_goal]
    for {set round 1} {$round <= $eco::tree_rounds} {incr round} {
        lassign [tree_span $means] earliest latest
        set spread [expr {$latest - $earliest}]
        set before [cell_states]
        open_incremental
        set balance_caution $eco::caution
        lassign [balance_tree_pass $nodes $roots $latency $tree_goal $cts::balance_tolerance $tree_delay] inserted trimmed nets
        if {![llength $inserted] && !$trimmed} {
            break
        }
        lappend ::pending_nets {*}$nets
        route_changes $before
        set tree_delay [measured_delays $inserted $tree_delay]
        lassign [tree_nodes clk] nodes roots
        set means [leaf_means $nodes]
        set latency [node_latencies $nodes $means]
        lassign [tree_span $means] earliest latest
        puts [format "ECO tree round %d: leaves from %.3f to %.3f ns" $round $earliest $latest]
        report_corners "eco tree $round"
        if {$latest - $earliest > $spread + $cts::balance_tolerance && !$trimmed} {
            set before [cell_states]
            open_incremental
            foreach entry $inserted {
                set inst [$block findInst [lindex $entry 0]]
                if {$inst ne "NULL"} {
                    lappend ::pending_nets [take_out_cell $inst]
                }
            }
            route_changes $before
            lassign [tree_nodes clk] nodes roots
            lassign [tree_span [leaf_means $nodes]] earliest latest
            puts [format "ECO tree round %d taken back: leaves from %.3f to %.3f ns" $round $earliest $latest]
            break
        }
        if {$::round_undone} {
            break
        }
    }
    set leaves [clock_leaves clk]
    lassign [leaf_span $leaves] earliest latest
    set skew_miss [expr {$latest - $earliest > $eco::leaf_spread}]
}

# Leaf balancing on the extracted wires, each round routed and extracted again. The target
# stays the latest leaf as routed; with the trunk, each round first trims the leaves later than
# a quantile of them and takes that or the latest leaf that it could not trim as its target.
set delay [dict create {*}$cts::delay_cells]

set target $latest
set trimming $cts::trunk
for {set round 1} {$skew_miss && $round <= $eco::balance_rounds} {incr round} {
    set spread [expr {$latest - $earliest}]
    trial_begin
    set before [cell_states]
    open_incremental
    set trimmed {}
    if {$trimming} {
        lassign [trim_late $leaves $eco::target_quantile $cts::balance_tolerance $delay] target trimmed nets
        lappend ::pending_nets {*}$nets
    }
    set balance_caution $eco::caution
    # A delay cell may end its leaf up to the tolerance past the target, where the leaf counts as
    # balanced. Under the caution the finest cell (0.24 ns, counted 0.312) was barred from a gap
    # of 0.31 ns, and release 1.5.1's soft layout kept 313 ps of skew at ss (run r22).
    lassign [balance_pass [dict remove $leaves {*}$trimmed] $target $cts::balance_tolerance $delay \
        $cts::balance_tolerance] inserted resized
    route_changes $before
    set leaves [clock_leaves clk]
    lassign [leaf_span $leaves] earliest latest
    puts [format "ECO round %d: clk leaves from %.3f to %.3f ns" $round $earliest $latest]
    report_corners "eco $round"
    # A round that widens the spread is taken back where the tool can. In r21's soft ECO a late
    # leaf's delay cell swapped for a smaller one came out 0.23 ns later, and the next round
    # padded the other leaves toward it. After a round that trimmed, the rounds go on without
    # trimming, toward the latest leaf; after any other, they end.
    if {$latest - $earliest > $spread + $cts::balance_tolerance} {
        set undone [trial_end 0]
        if {$undone} {
            set leaves [clock_leaves clk]
            lassign [leaf_span $leaves] earliest latest
            puts [format "ECO round %d taken back: clk leaves from %.3f to %.3f ns" $round $earliest $latest]
            report_corners "eco $round taken back"
        }
        if {$undone && [llength $trimmed]} {
            puts "ECO round $round widened the leaves' spread; the rounds go on without trimming"
            set trimming 0
            set target $latest
            continue
        }
        puts "ECO round $round widened the leaves' spread; the rounds end"
        break
    }
    trial_end 1
    set delay [measured_delays $inserted $delay $leaves]
    if {$latest - $earliest <= $eco::leaf_spread || $::round_undone} {
        break
    }
}

# The balancing's cells, new since global routing, typed with the rest of the tree before
# the repairs
if {$cts::trunk} {
    lassign [type_clock_tree $cts::trunk_clock] typed total
    puts "Clock nets typed after balancing: $typed of $total"
}

clock_slew_round "clock slews balanced"

# With the trunk, the repairs below leave the clock's nets and cells as balanced: in run s4 the
# repair put two buffers on a macro leaf's net after balancing, 0.4 ns on its sinks. The nets
# that the tree builder did not make are not typed as clock nets, so the tree is walked.
proc hold_clock_network {hold} {
    set block [ord::get_db_block]
    set nets 0
    set cells 0
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        lassign [tree_nodes $clock] nodes roots
        [[$block findBTerm $clock] getNet] setDoNotTouch $hold
        incr nets
        dict for {name node} $nodes {
            [$block findInst $name] setDoNotTouch $hold
            [$block findNet [lindex $node 1]] setDoNotTouch $hold
            incr nets
            incr cells
        }
    }
    puts "Clock network [expr {$hold ? "held" : "released"}]: $nets nets, $cells cells"
}
if {$cts::trunk} {
    hold_clock_network 1
}

set before [cell_states]
open_incremental
set swaps [strengthen_macro_inputs]
set kept [bound_swap_moves $before $swaps $eco::macro_input_reach "SRAM input driver"]
route_changes $before
report_corners "sram inputs"
puts [format "SRAM input drivers made stronger: %d, %d taken back for moves over %.0f um" \
    [dict size $kept] [expr {[dict size $swaps] - [dict size $kept]}] $eco::macro_input_reach]
report_moves "SRAM input drivers" $kept

# A repair that fixes slew may spend setup down to eco::round_loss (ns) under zero, or under
# where it started if that was already a miss; one that ends further down has lost.
proc repair_lost {start} {
    set end [timer_number [functional_slack slow] "the setup slack"]
    expr {$end < min($start, 0.0) - $::eco::round_loss}
}

# Timing and slew on what is left
if {[timer_number [functional_slack slow] "the setup slack"] < 0 ||
    [timer_number [worst_slack -min] "the hold slack"] < 0 || [slew_misses]} {
    set start [timer_number [functional_slack slow] "the setup slack"]
    trial_begin
    set before [cell_states]
    open_incremental
    repair_design -cap_margin $eco::cap_margin
    repair_timing -setup_margin 0 -hold_margin $repair::hold_margin
    route_changes $before
    report_corners "eco timing"
    if {[repair_lost $start]} {
        if {[trial_end 0]} {
            report_corners "eco timing taken back"
        }
    } else {
        trial_end 1
    }
}

# Rerouted long nets can break the antenna rule again, and each repair routes a few more nets
set antennas [finish_routes [file join $layout_dir route_drc_eco.rpt]]
close_route
extract_corners
report_corners "antennas"

# Nets that the router took round the crowded channels, read on their extracted wires. On r10
# an 80 um net went 2.5 mm round the read channel and reached 2.1 ns of slew at ss.
hold_max_slew repair
for {set round 1} {$round <= $eco::repair_rounds} {incr round} {
    set misses [slew_misses]
    if {!$misses && [timer_number [functional_slack slow] "the setup slack"] >= 0 &&
        [timer_number [worst_slack -min] "the hold slack"] >= 0} {
        break
    }
    puts "ECO repair round $round: $misses slew misses"
    set start [timer_number [functional_slack slow] "the setup slack"]
    trial_begin
    set before [cell_states]
    open_incremental
    puts "Detour buffers in round $round: [detour_buffers]"
    repair_design -cap_margin $eco::cap_margin
    repair_timing -setup_margin 0 -hold_margin $repair::hold_margin
    route_changes $before
    set antennas [finish_routes [file join $layout_dir route_drc_eco.rpt]]
    close_route
    extract_corners
    report_corners "eco repair $round"
    # A round that loses setup ends the rounds, taken back where the tool can: in the soft
    # revision's trial s4 the detour and repair buffers of a second round strung 60 cells on
    # one path and took setup from -0.14 to -4.27 ns. So does a round that leaves more pins over
    # the slew limit than it found: the soft layout's third round of run r27 left 16 for 3.
    set left [slew_misses]
    if {[repair_lost $start] || $left > $misses} {
        if {[trial_end 0]} {
            report_corners "eco repair $round taken back"
        }
        if {$left > $misses} {
            puts "ECO repair round $round left $left slew misses for $misses; the rounds end"
        } else {
            puts "ECO repair round $round lost setup; the rounds end"
        }
        break
    }
    trial_end 1
}

# Nets still over the limit get a buffer at the far point of their wire where it runs
# eco::split_length um or more, however straight: in the soft layout of run r27 a scan flop's
# output, whose upsizing the legalizer would have moved 217 um and which was taken back, drove
# 216 um at 0.79 ns of slew. The step is taken back if it leaves as many misses or loses setup.
proc split_left_misses {label} {
    if {$::eco::split_length eq "" || $::eco::detour_buffer eq "" || ![set misses [slew_misses]]} {
        return
    }
    set start [timer_number [functional_slack slow] "the setup slack"]
    trial_begin
    set before [cell_states]
    open_incremental
    set split [detour_buffers 0.0 $::eco::split_length]
    if {$split} {
        route_changes $before
        set ::antennas [finish_routes [file join $::layout_dir route_drc_eco.rpt]]
        close_route
        extract_corners
        report_corners "eco splits"
    }
    set left [slew_misses]
    if {!$split} {
        trial_end 0
        puts "ECO splits $label: no net over the limit runs $::eco::split_length um"
    } elseif {[repair_lost $start] || $left >= $misses} {
        if {[trial_end 0]} {
            report_corners "eco splits taken back"
        }
        puts "ECO splits $label: $split, taken back with $left slew misses for $misses"
    } else {
        trial_end 1
        puts "ECO splits $label: $split, $left slew misses left of $misses"
    }
}
split_left_misses "after the repair rounds"
puts "Slew misses after the ECO: [slew_misses]"

# Output buffers, held since placement, made strong enough for their wire to the pin
set before [cell_states]
open_incremental
set resized 0
set output_swaps {}
set strong [[ord::get_db] findMaster $eco::output_buffer]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match *__buf_* [[$inst getMaster] getName]] && [$inst getMaster] ne $strong} {
            dict set output_swaps [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
            $inst swapMaster $strong
            incr resized
        }
    }
}
set port_buffered [port_buffers]
route_changes $before
set antennas [finish_routes [file join $layout_dir route_drc_eco.rpt]]
close_route
extract_corners
report_corners "output buffers"
puts "Port buffers behind other cells: $port_buffered"
puts "Output buffers made stronger: $resized"
report_moves "Output buffers" $output_swaps
# A stronger output buffer loads the cell ahead of it more: in the soft layout of run r27 a
# clkbuf_1 drove one 110 um away at 0.53 ns of slew
split_left_misses "after the output buffers"
puts "Slew misses after the output buffers: [slew_misses]"

puts "Antenna violations after the ECO: $antennas"
if {$cts::trunk} {
    hold_clock_network 0
}
save_stage 11_eco
puts "Router violations after the ECO: [saved_violations 11_eco]"
