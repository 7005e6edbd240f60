# Reading and saving shared by the layout stages; make passes the inputs in the environment
source [file join [file dirname [info script]] settings.tcl]

# A revision's own settings over the base's (LAYOUT_REVISION, base unless set)
set layout_revision [expr {[info exists ::env(LAYOUT_REVISION)] ? $::env(LAYOUT_REVISION) : "base"}]
if {[info exists ::revision::$layout_revision]} {
    foreach {name value} [set ::revision::$layout_revision] {
        if {![info exists ::$name]} {
            puts "ERROR: the $layout_revision revision sets $name, which has no base value"
            exit 1
        }
        set ::$name $value
    }
} elseif {$layout_revision ne "base"} {
    puts "ERROR: no settings for the revision $layout_revision"
    exit 1
}

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set stage_start [clock milliseconds]
set_thread_count $::env(LAYOUT_THREADS)

# A step that can be taken back, where the tool gives a way (PLACE_ROUTE_HOOKS); elsewhere a step
# is always kept and trial_end reports that it was
if {[info exists ::env(PLACE_ROUTE_HOOKS)] && $::env(PLACE_ROUTE_HOOKS) ne ""} {
    source $::env(PLACE_ROUTE_HOOKS)
} else {
    proc trial_begin {} {}
    proc trial_end {keep} {
        return 0
    }
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# A slack, slew or count read from a tool. Anything but a finite number, such as an empty string
# or the infinite slack of an unconstrained pin, would compare as a string or pass every test
# unseen, so the stage stops on it.
proc finite_number {value} {
    expr {![catch {expr {abs($value) < 1e29}} finite] && $finite}
}

proc timer_number {value what} {
    if {![finite_number $value]} {
        fail "$what is not a number: '$value'"
    }
    return $value
}

# Detailed route on the signal layers, at the pinned count of threads so that runs repeat
proc route_detailed {drc {verbose 0}} {
    set_thread_count $::route::detail_threads
    detailed_route -bottom_routing_layer $::route::bottom_layer -top_routing_layer $::route::top_layer \
        -output_drc $drc -droute_end_iter $::route::end_iteration -verbose $verbose
    set_thread_count $::env(LAYOUT_THREADS)
}

proc read_libraries {} {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(LAYOUT_MACRO_LEFS) {
        read_lef $lef
    }
}

# The kit's extraction rules for a corner: RC_RULES names them with KIND for min, nom or max
proc rc_rules {corner} {
    string map [list KIND [dict get $::layout::rc_kind $corner]] $::env(RC_RULES)
}

proc open_stage {name} {
    read_libraries
    read_db [file join $::layout_dir $name.odb]
}

# Both timing corners: slow for setup, fast for hold as well. The SRAMs have a typical view
# only, which both corners read; the constraints scale it.
proc open_stage_corners {name} {
    define_corners slow fast
    foreach corner {slow fast} lib [list $::env(SLOW_LIB) $::env(FAST_LIB)] {
        read_liberty -corner $corner $lib
        foreach macro_lib $::env(MACRO_LIBS) {
            read_liberty -corner $corner $macro_lib
        }
    }
    read_db [file join $::layout_dir $name.odb]
}

# Constraints once the tree stands: port budgets then count from the mean clock arrival, which
# needs the wires, and the loads that the constraints set need the wires estimated again
proc read_constraints_propagated {estimate} {
    set ::clock_tree_built 1
    estimate_parasitics $estimate
    read_constraints
    estimate_parasitics $estimate
}

# Worst setup slack of the functional mode. The flow's constraints leave scan_en and test_mode
# free and time them like stream inputs to get them buffer trees, but in either mode of sign-off
# both are constant, so their paths exist in the flow alone. So do the raw resets' paths through
# the synchronizers' test-mode bypass, which the flow bounds by one clk period and sign-off's
# shift mode by 40 ns: with test_mode low a raw reset reaches only its synchronizer's registers.
proc functional_slack {corner} {
    set held [lmap pin [get_ports [concat $::layout::test_pins $::layout::reset_pins]] {get_full_name $pin}]
    set starts [concat [all_registers] [lmap port [all_inputs] {
        expr {[lsearch -exact $held [get_full_name $port]] < 0 ? $port : [continue]}
    }]]
    set paths [find_timing_paths -path_delay max -scenes $corner -from $starts -group_path_count 1 -sort_by_slack]
    set synchronizers [get_cells $::layout::reset_synchronizers]
    if {![llength $synchronizers]} {
        fail "no reset synchronizer register matches $::layout::reset_synchronizers"
    }
    lappend paths {*}[find_timing_paths -path_delay max -scenes $corner -from [get_ports $::layout::reset_pins] \
        -to $synchronizers -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return 0.0
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Worst setup and hold slack and total negative slack at each corner, on one line
proc report_corners {label} {
    set line [format "%-12s" $label]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        append line [format "  %s setup %7.3f tns %9.3f functional %7.3f hold %7.3f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [functional_slack $corner] [worst_slack -min -scene $corner]]
    }
    puts "Timing $line"
}

proc save_stage {name} {
    write_db [file join $::layout_dir $name.odb]
    write_def [file join $::layout_dir $name.def]
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "Stage %s took %.0f s" $name $seconds]
    set times [open [file join $::layout_dir times.txt] a]
    puts $times [format "%s %.0f" $name $seconds]
    close $times
}

# The constraints must read without a warning: one that names nothing would drop its paths unseen
proc read_constraints {} {
    with_output_to_variable text { read_sdc $::env(SDC_FLOW) }
    puts -nonewline $text
    set warnings [lsearch -all -inline -regexp [split $text \n] {(?i)warning}]
    if {[llength $warnings]} {
        fail "the constraints $::env(SDC_FLOW) gave [llength $warnings] warnings:\n[join $warnings \n]"
    }
}

# Global route with the stage's layer adjustments; returns the count of gcell edges over capacity
proc global_route_counted {report {adjustments ""}} {
    if {$adjustments eq ""} {
        set adjustments $::route::layer_adjustments
    }
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    clear_overflow
    global_route -congestion_report_file $report -congestion_iterations $::route::congestion_iterations \
        -allow_congestion -verbose
    return [overflow]
}

# The router marks each gcell edge over capacity in the database, and writes its report only when
# it marked some; an incremental route that marks none leaves the last route's markers in place,
# so they are cleared before each route
proc clear_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

proc overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    puts "Global route: $count gcell edges over capacity"
    return $count
}

# Antenna repair on the routed design and detailed route again, until the check passes or the
# rounds run out; returns the count of nets that still break the rule
proc repair_routed_antennas {rounds drc} {
    set antennas [check_antennas]
    for {set round 1} {$antennas > 0 && $round <= $rounds} {incr round} {
        repair_antennas $::route::diode_cell -ratio_margin $::route::antenna_margin
        route_detailed $drc
        set antennas [check_antennas]
        puts "Antenna round $round: $antennas nets left"
    }
    return $antennas
}

# Wire values of each corner in the session; a session without corners takes the slow ones
proc set_wire_values {} {
    set_routing_layers -signal $::layout::signal_layers -clock $::layout::clock_layers
    foreach scene [sta::scenes] {
        set corner [$scene name]
        if {[dict exists $::layout::rc_kind $corner]} {
            set kind [dict get $::layout::rc_kind $corner]
            set where [list -corner $corner]
        } else {
            set kind max
            set where {}
        }
        foreach {layer capacitance resistance} [dict get $::layout::layer_rc $kind] {
            set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance {*}$where
        }
        foreach {via resistance} $::layout::via_rc {
            set_layer_rc -via $via -resistance $resistance {*}$where
        }
        set_wire_rc -signal -layer $::layout::signal_rc_layer {*}$where
        set_wire_rc -clock -layer $::layout::clock_rc_layer {*}$where
    }
}

# Cells inside a region, new buffers among them, join its group before each legalization. The
# regions only hold their own cells in, but the legalizer keeps all others out of them and would
# move a clock or repair buffer by hundreds of microns.
proc join_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[$group getRegion] eq "NULL"} {
            continue
        }
        set boxes [[$group getRegion] getBoundaries]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    break
                }
            }
        }
    }
}

# Every net of a clock's tree typed as a clock net, from the clock port down through buffers
# and clock gates. insert_buffer leaves the nets that it makes typed as signals, which the
# trunk, the macro leaves and the balancing all use. Returns the nets typed and all the tree's.
proc type_clock_tree {clock} {
    set typed 0
    set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr typed
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            foreach name {X GCLK} {
                set output [[$iterm getInst] findITerm $name]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    list $typed [dict size $seen]
}

# Violations of the database as saved, by the router's own check, with its report beside the
# stage's database; the stage stops if the check gives no count
proc saved_violations {stage} {
    set report [file join $::layout_dir ${stage}_drc.rpt]
    file delete $report
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    drt::check_drc -output_file $report
    set category [[ord::get_db_block] findMarkerCategory DRC]
    set violations [expr {$category eq "NULL" ? "" : [$category getMarkerCount]}]
    if {![file exists $report] || ![string is integer -strict $violations]} {
        fail "the router's check of $stage gave no count of violations: '$violations'"
    }
    return $violations
}

# Legal placement: tie cells keep a site free each side, and region members stay inside. Given a
# report file, the legalizer lists there the cells that find no place when it fails.
proc legalize {{report ""}} {
    join_regions
    set_placement_padding -masters $::layout::tie_cells -left 1 -right 1
    if {$report eq ""} {
        detailed_placement
    } else {
        detailed_placement -report_file_name $report
    }
}

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The scan twin of a plain flop, or "" for any other cell
proc scan_twin {master} {
    lassign $::scan::twin_prefix plain twin
    set name [$master getName]
    if {![string match $plain* $name]} {
        return ""
    }
    return $twin[string range $name [string length $plain] end]
}

# Cell area of instances once swapped to scan flops
proc placed_area {insts} {
    set db [ord::get_db]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set twin_name [scan_twin $master]
        if {$twin_name ne ""} {
            set master [$db findMaster $twin_name]
        }
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    return $area
}

proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}
