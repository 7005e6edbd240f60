# Leaf balancing after the tree builder: each leaf net whose sinks see the clock early gets a
# delay cell in front of its driver, until every leaf is within the tolerance of the latest one.
# The builder leaves its leaves spread over 0.5 ns at ss on this floorplan, more than the skew
# that the clock plan allows.

# Scene whose latency is balanced; empty in a session of one corner
set balance_scene ""

# Midway latency of a clock pin, or "" where the clock does not reach it
proc pin_latency {pin} {
    set scene [expr {$::balance_scene eq "" ? {} : [list -scene $::balance_scene]}]
    with_output_to_variable text { report_arrival {*}$scene -digits 5 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Mean latency of the pins that the clock reaches, or "" where it reaches none
proc mean_latency {pins} {
    set values {}
    foreach pin $pins {
        set value [pin_latency $pin]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Leaf nets of one clock: {net {driver input pin, mean sink latency}}
proc clock_leaves {clock} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set iterm [$inst findITerm [get_name [$pin port]]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        # the clock gates' own pins belong to the tree above them
        if {[string match *clkp* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend sinks [[$iterm getNet] getName] [get_full_name $pin]
    }
    set leaves {}
    dict for {name pins} $sinks {
        set net [$block findNet $name]
        set input ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                    set input "[$driver getName]/[[$candidate getMTerm] getName]"
                }
            }
        }
        if {$input eq ""} {
            continue
        }
        set latency [mean_latency $pins]
        if {$latency ne ""} {
            dict set leaves $name [list $input $latency]
        }
    }
    return $leaves
}

# Name of an instance that a command returned, as a timer object or a database one
proc instance_name {object} {
    if {[string match *dbInst* $object]} {
        return [$object getName]
    }
    return [get_full_name $object]
}

# Latest and earliest leaf of a clock
proc leaf_span {leaves} {
    set times [lmap {name leaf} $leaves {lindex $leaf 1}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# One pass over the leaves: each leaf that is early on the target by more than the tolerance gets
# the delay cell that comes nearest its deficit without passing it by more than the overshoot,
# or, for a deficit under any cell's delay, a smaller driver. Returns the new cells as
# {name cell}, and the count resized.
proc balance_pass {leaves target tolerance delay {overshoot 0}} {
    set block [ord::get_db_block]
    set inserted {}
    set resized 0
    dict for {name leaf} $leaves {
        lassign $leaf input latency
        set deficit [expr {$target - $latency}]
        set driver [$block findInst [lindex [split $input /] 0]]
        set output_net [$block findNet $name]
        set size [lsearch -exact $::cts::driver_sizes [[$driver getMaster] getName]]
        # a leaf that came out later than the target gets a larger driver
        if {$deficit < -$tolerance} {
            if {$size >= 0 && $size < [llength $::cts::driver_sizes] - 1} {
                replace_cell [$driver getName] [lindex $::cts::driver_sizes [expr {$size + 1}]]
                incr resized
            }
            continue
        }
        if {$deficit <= $tolerance} {
            continue
        }
        # A delay cell driving another gives the second one an edge slower than the slew limit,
        # so a leaf behind one gets a plain buffer
        set upstream ""
        foreach iterm [[[$driver findITerm [lindex [split $input /] 1]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set upstream [[[$iterm getInst] getMaster] getName]
            }
        }
        set best ""
        dict for {cell time} $delay {
            if {[string match $::cts::slow_delay_cells $cell] && [string match $::cts::slow_delay_cells $upstream]} {
                continue
            }
            set time [expr {$time * $::balance_caution}]
            if {$time <= $deficit + $overshoot && ($best eq "" || abs($deficit - $time) < abs($deficit - [dict get $delay $best] * $::balance_caution))} {
                set best $cell
            }
        }
        if {$best eq ""} {
            if {$size > 0 && $deficit > 2 * $tolerance && [llength [$output_net getITerms]] <= $::cts::shrink_fanout + 1} {
                replace_cell [$driver getName] [lindex $::cts::driver_sizes [expr {$size - 1}]]
                incr resized
            }
            continue
        }
        set box [$driver getBBox]
        set buffer [insert_buffer -buffer_cell $best -load_pins [get_pins $input] \
            -location [list [to_um [$box xMin]] [to_um [$box yMin]]] \
            -buffer_name clock_delay_$::balance_count -net_name clock_delay_$::balance_count]
        lappend inserted [list [instance_name $buffer] $best $name $latency]
        incr ::balance_count
    }
    puts "Balance: [llength $inserted] delay cells, $resized drivers made smaller"
    return [list $inserted $resized]
}
set balance_count 0
# Delays in the table count this much more while they are guesses, so that a cell rarely
# overshoots: a leaf made later than the target can only be mended by a larger driver
set balance_caution 1.0

# What each kind of inserted cell gave, into the table of delays. With cts::measure_effect a
# cell counts by how much later its leaf came, given as leaves after the refresh: in front of a
# large buffer the cell also slows the cell that drives it, which its own delay leaves out (with
# the trunk, a clkbuf_16 behind a tap's delay cell gave a clock gate's tap 0.48 ns for 0.26).
proc measured_delays {inserted delay {leaves ""}} {
    set measured {}
    foreach entry $inserted {
        lassign $entry name cell leaf before
        # a cell that the ECO took out again has no delay to give
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            continue
        }
        if {$::cts::measure_effect && $leaves ne "" && [dict exists $leaves $leaf]} {
            dict lappend measured $cell [expr {[lindex [dict get $leaves $leaf] 1] - $before}]
            continue
        }
        set input [pin_latency [get_pins $name/A]]
        set output [pin_latency [get_pins $name/X]]
        if {$input ne "" && $output ne ""} {
            dict lappend measured $cell [expr {$output - $input}]
        }
    }
    dict for {cell times} $measured {
        dict set delay $cell [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $delay
}

# Rounds of passes, each followed by the command that brings the wires up to date. The target
# stays the latest leaf of the tree as it came: a leaf made later than that would move it for all.
proc balance_clock {clock cells tolerance rounds refresh} {
    set delay [dict create {*}$cells]
    set leaves [clock_leaves $clock]
    lassign [leaf_span $leaves] earliest target
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [leaf_span $leaves] earliest latest
        puts [format "Balance %s round %d: %d leaves from %.3f to %.3f ns, target %.3f" $clock $round \
            [dict size $leaves] $earliest $latest $target]
        lassign [balance_pass $leaves $target $tolerance $delay] inserted resized
        if {![llength $inserted] && !$resized} {
            break
        }
        uplevel #0 $refresh
        set leaves [clock_leaves $clock]
        set delay [measured_delays $inserted $delay $leaves]
    }
    lassign [leaf_span $leaves] earliest latest
    puts [format "Balance %s: leaves from %.3f to %.3f ns" $clock $earliest $latest]
}

# A buffer or delay cell taken out, its loads back on its input net, which is returned
proc take_out_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

# Balancing cells in series in front of a leaf's input, nearest first, each as {instance delay}:
# delay cells that drive nothing but the next cell of the chain
proc removable_chain {input} {
    set block [ord::get_db_block]
    set chain {}
    set iterm [[$block findInst [lindex [split $input /] 0]] findITerm [lindex [split $input /] 1]]
    while {[set net [$iterm getNet]] ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match clock_delay_* [$driver getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        set in [pin_latency [get_pins [$driver getName]/A]]
        set out [pin_latency [get_pins [$driver getName]/X]]
        if {$in eq "" || $out eq ""} {
            break
        }
        lappend chain [list $driver [expr {$out - $in}]]
        set iterm [$driver findITerm A]
    }
    return $chain
}

# Late leaves against a target at the given quantile of all leaves: a leaf later than it by more
# than the tolerance loses the cell of its chain, or has it swapped for a faster one of the table
# of delays, whichever brings it nearest the target without leaving it more than the tolerance
# early. A late leaf with no such change raises the target to itself. Returns the target, the
# leaves changed and the input nets whose loads changed.
proc trim_late {leaves quantile tolerance delay} {
    set times [lsort -real [lmap {name leaf} $leaves {lindex $leaf 1}]]
    set target [lindex $times [expr {min([llength $times] - 1, int(floor($quantile * [llength $times])))}]]
    set trims {}
    set high $target
    dict for {name leaf} $leaves {
        lassign $leaf input latency
        set excess [expr {$latency - $target}]
        if {$excess <= $tolerance} {
            continue
        }
        set best ""
        foreach link [removable_chain $input] {
            lassign $link inst measured
            set master [[$inst getMaster] getName]
            set options [list [list "" $measured]]
            if {[dict exists $delay $master]} {
                dict for {cell time} $delay {
                    set gain [expr {[dict get $delay $master] - $time}]
                    if {$gain > 0} {
                        lappend options [list $cell $gain]
                    }
                }
            }
            foreach option $options {
                lassign $option cell gain
                set left [expr {$excess - $gain}]
                if {$left >= -$tolerance && ($best eq "" || abs($left) < abs([lindex $best 3]))} {
                    set best [list $name $inst $cell $left]
                }
            }
        }
        if {$best eq ""} {
            set high [expr {max($high, $latency)}]
        } else {
            lappend trims $best
        }
    }
    set nets {}
    set trimmed {}
    set swapped 0
    foreach trim $trims {
        lassign $trim name inst cell left
        lappend trimmed $name
        if {$cell ne ""} {
            replace_cell [$inst getName] $cell
            incr swapped
            continue
        }
        lappend nets [take_out_cell $inst]
    }
    puts [format "Trim: %d late leaves lose a delay cell, %d have one swapped; target %.3f ns (quantile %.3f ns)" \
        [expr {[llength $trimmed] - $swapped}] $swapped $high $target]
    list $high $trimmed $nets
}

# Balancing of a clock's tree from its root down, for the trunk. Every buffer and clock gate on
# the clock's nets is a node, and a node's latency is the latest mean sink latency of the leaf
# nets below it. Going down from the root, each node gets, in front of its input, padding cells
# for what its subtree lacks against the target once the padding above it is counted, so that a
# whole subtree moves by one chain high in the tree and what is left passes down to its nodes.
# Padding from the leaves up took the taps' 2.2 ns of spread in up to 440 cells (run s4), and
# each cell that routing moved added its own error.

# The tree of a clock as {nodes roots}: nodes maps each node's instance name to {input output
# children sinks}, with the clock pins of registers and macros directly on its output net as
# sinks, by the timer's names
proc tree_nodes {clock} {
    set block [ord::get_db_block]
    set sink_pins [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[string match *clkp* [[$inst getMaster] getName]]} {
            continue
        }
        # the database's name of the pin, to the timer's, which escapes the brackets
        dict set sink_pins [$inst getName]/[get_name [$pin port]] [get_full_name $pin]
    }
    set nodes [dict create]
    set roots {}
    set queue [list [list [[$block findBTerm $clock] getNet] ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent
        set children {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set output "NULL"
            foreach name {X GCLK} {
                if {[set found [$inst findITerm $name]] ne "NULL" && [$found getNet] ne "NULL"} {
                    set output $found
                    break
                }
            }
            if {$output ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend children [$inst getName]
                dict set nodes [$inst getName] [list $pin [[$output getNet] getName] {} {}]
                lappend queue [list [$output getNet] [$inst getName]]
            } elseif {[dict exists $sink_pins $pin]} {
                lappend sinks [dict get $sink_pins $pin]
            }
        }
        if {$parent eq ""} {
            set roots $children
        } else {
            dict set nodes $parent [lreplace [dict get $nodes $parent] 2 3 $children $sinks]
        }
    }
    list $nodes $roots
}

# Mean sink latency of each node that drives sinks itself, as a dict
proc leaf_means {nodes} {
    set means [dict create]
    dict for {name node} $nodes {
        set sinks [lindex $node 3]
        if {[llength $sinks] && [set mean [mean_latency $sinks]] ne ""} {
            dict set means $name $mean
        }
    }
    return $means
}

# Latest leaf latency below each node, as a dict, from the nodes' own leaf means up
proc node_latencies {nodes means} {
    set latency [dict create]
    # the nodes stand in the dict from the root down, so backwards each comes after its children
    foreach name [lreverse [dict keys $nodes]] {
        set children [lindex [dict get $nodes $name] 2]
        set values {}
        if {[dict exists $means $name]} {
            lappend values [dict get $means $name]
        }
        foreach child $children {
            if {[dict exists $latency $child]} {
                lappend values [dict get $latency $child]
            }
        }
        if {[llength $values]} {
            dict set latency $name [tcl::mathfunc::max {*}$values]
        }
    }
    return $latency
}

# One pass from the roots down against the target. Returns the padding cells made as
# {name cell node}, the count of cells taken out of late nodes' chains, and the nets whose loads
# changed.
proc balance_tree_pass {nodes roots latency target tolerance delay} {
    set block [ord::get_db_block]
    set inserted {}
    set trimmed 0
    set nets {}
    set least [tcl::mathfunc::min {*}[dict values $delay]]
    set queue [lmap root $roots {list $root 0.0}]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item name above
        if {![dict exists $latency $name]} {
            continue
        }
        lassign [dict get $nodes $name] input output children sinks
        set deficit [expr {$target - [dict get $latency $name] - $above}]
        set planned 0.0
        if {$deficit > $tolerance && $deficit >= $least * $::balance_caution} {
            # a chain of the largest cells that fit, the last one nearest the node's input
            set pin $input
            set inst [$block findInst [lindex [split $input /] 0]]
            set box [$inst getBBox]
            set left $deficit
            while {1} {
                set best ""
                dict for {cell time} $delay {
                    set time [expr {$time * $::balance_caution}]
                    if {$time <= $left && ($best eq "" || $time > [dict get $delay $best] * $::balance_caution)} {
                        set best $cell
                    }
                }
                if {$best eq "" || $left <= $tolerance} {
                    break
                }
                set buffer [insert_buffer -buffer_cell $best -load_pins [get_pins $pin] \
                    -location [list [to_um [$box xMin]] [to_um [$box yMin]]] \
                    -buffer_name clock_delay_$::balance_count -net_name clock_delay_$::balance_count]
                set buffer [instance_name $buffer]
                incr ::balance_count
                lappend inserted [list $buffer $best $name]
                set pin $buffer/A
                set planned [expr {$planned + [dict get $delay $best]}]
                set left [expr {$left - [dict get $delay $best] * $::balance_caution}]
            }
        } elseif {$deficit < -$tolerance} {
            # a node later than the target loses the padding cell in front of it that fits
            foreach link [removable_chain $input] {
                lassign $link inst measured
                if {$measured <= -$deficit + $tolerance} {
                    lappend nets [take_out_cell $inst]
                    set planned [expr {-$measured}]
                    incr trimmed
                    break
                }
            }
        }
        foreach child $children {
            lappend queue [list $child [expr {$above + $planned}]]
        }
    }
    puts "Balance tree: [llength $inserted] padding cells, $trimmed taken out"
    list $inserted $trimmed $nets
}

# Spread of the leaf means, as {earliest latest}
proc tree_span {means} {
    set values [dict values $means]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Leaf mean at a quantile of all leaves; 1.0 gives the latest
proc tree_quantile {means quantile} {
    set values [lsort -real [dict values $means]]
    lindex $values [expr {min([llength $values] - 1, int(floor($quantile * [llength $values])))}]
}

# Rounds of top-down passes, each followed by the refresh command; the target is the latest leaf
# as the tree first came
proc balance_tree {clock cells tolerance rounds refresh} {
    set delay [dict create {*}$cells]
    lassign [tree_nodes $clock] nodes roots
    set means [leaf_means $nodes]
    set latency [node_latencies $nodes $means]
    set target [tree_quantile $means 1.0]
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [tree_span $means] earliest latest
        puts [format "Balance tree %s round %d: %d nodes, leaves from %.3f to %.3f ns, target %.3f" \
            $clock $round [dict size $nodes] $earliest $latest $target]
        lassign [balance_tree_pass $nodes $roots $latency $target $tolerance $delay] inserted trimmed nets
        if {![llength $inserted] && !$trimmed} {
            break
        }
        uplevel #0 $refresh
        set delay [measured_delays $inserted $delay]
        lassign [tree_nodes $clock] nodes roots
        set means [leaf_means $nodes]
        set latency [node_latencies $nodes $means]
    }
    lassign [tree_span $means] earliest latest
    puts [format "Balance tree %s: leaves from %.3f to %.3f ns" $clock $earliest $latest]
}
