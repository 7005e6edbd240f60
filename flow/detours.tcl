# Nets that the detailed router took far round the box of their pins. In a crowded spot it can
# leave a net in a long meander: on the release run r13 a 69 um net in the read channel came out
# 2.4 mm long, mostly on met1, with 0.91 ns of slew at ss. Routed again on their own once all the
# rest stands, such nets took the direct path their guides give (2.4 mm to 99 um, 1.4 mm to 452 um
# in a trial on r13's ECO database).

# Length of a net's global route: its guides' wire segments, each as long as its box. A net that
# the global route itself took round a macro keeps that way when routed again, and counts against
# this length rather than its pins' box.
proc guide_length {net unit} {
    set length 0
    foreach guide [$net getGuides] {
        if {[$guide getLayer] eq [$guide getViaLayer]} {
            set box [$guide getBox]
            set length [expr {$length + max([$box dx], [$box dy])}]
        }
    }
    return [expr {double($length) / $unit}]
}

# Nets of a few pins whose routed length passes the detour settings' bound on the longer of their
# pins' box and their global route. A clock leaf net's tree can be several times its box, so nets
# of more pins are left out.
proc detoured_nets {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ||
            [$net getTermCount] > $::detour::most_pins} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        set span [expr {double([$box dx] + [$box dy]) / $unit}]
        set length [expr {double([$wire getLength]) / $unit}]
        if {$length > $::detour::ratio * $span + $::detour::excess} {
            set span [expr {max($span, [guide_length $net $unit])}]
        }
        if {$length > $::detour::ratio * $span + $::detour::excess} {
            lappend found [list $net $length $span]
        }
    }
    return $found
}

# Rounds of routing the detoured nets again, together, with all other wires in place. Returns the
# count still detoured.
proc reroute_detours {drc} {
    for {set round 1} {$round <= $::detour::rounds} {incr round} {
        set found [detoured_nets]
        puts "Detour round $round: [llength $found] nets routed far round their pins"
        if {![llength $found]} {
            return 0
        }
        if {$round > 1 && [llength $found] >= $last} {
            puts "Detours left: [llength $found], as many as in the round before"
            return [llength $found]
        }
        set last [llength $found]
        foreach entry [lrange [lsort -real -decreasing -index 1 $found] 0 4] {
            lassign $entry net length span
            puts [format "  %s routed %.0f um for %.0f um of box or global route" [$net getName] $length $span]
        }
        foreach entry $found {
            odb::dbWire_destroy [[lindex $entry 0] getWire]
        }
        route_detailed $drc
    }
    set left [llength [detoured_nets]]
    puts "Detours left: $left"
    return $left
}

# Signal nets that join two or more pins and have no wire. A detoured net whose wire was taken
# off and that the router then left unrouted would drop out of the count above.
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getTermCount] >= 2 &&
            [$net getWire] eq "NULL"} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Detours, then antennas, then the detours that the antenna rounds' routing made; returns the
# count of nets that still break the antenna rule
proc finish_routes {drc} {
    reroute_detours $drc
    repair_routed_antennas $::route::antenna_rounds $drc
    reroute_detours $drc
    set antennas [repair_routed_antennas $::route::antenna_rounds $drc]
    set unrouted [unrouted_nets]
    if {[llength $unrouted]} {
        fail "[llength $unrouted] nets have no wire, such as [lrange $unrouted 0 4]"
    }
    return $antennas
}
