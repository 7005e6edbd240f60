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

# Pins over their slew limit, leaving out the ports and the buffers that drive them: the output
# ports' loads are the constraints' own, and their buffers are held
proc slew_misses {} {
    set block [ord::get_db_block]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set misses 0
    foreach line [lsearch -all -inline [split $text \n] *VIOLATED*] {
        set pin [lindex $line 0]
        set slash [string last / $pin]
        if {$slash < 0} {
            continue
        }
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            continue
        }
        incr misses
    }
    return $misses
}

# Cells as they stand, to find the nets that an edit touches
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# Everything but new and resized cells stays put; the nets of all that changed lose their wires
# and are routed again
proc route_changes {before} {
    set block [ord::get_db_block]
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
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file [file join $::layout_dir congestion_eco.rpt] -allow_congestion
    set_thread_count $::route::detail_threads
    detailed_route -bottom_routing_layer $::route::bottom_layer -top_routing_layer $::route::top_layer \
        -output_drc [file join $::layout_dir route_drc_eco.rpt] -droute_end_iter $::route::end_iteration -verbose 0
    set_thread_count $::env(LAYOUT_THREADS)
    reroute_detours [file join $::layout_dir route_drc_eco.rpt]
    extract_corners
    puts "ECO: [dict size $touched] nets routed again"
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
            if {[get_property $pin slack_min] < $::eco::macro_input_hold} {
                continue
            }
            foreach driver [$net getITerms] {
                set cell [$driver getInst]
                if {![$driver isOutputSignal] || [dict exists $done [$cell getName]] ||
                    ![regexp {^(.*__(?:buf|inv|clkbuf|clkinv))_([0-9]+)$} [[$cell getMaster] getName] -> family size] ||
                    $size >= $::eco::macro_input_drive} {
                    continue
                }
                set strong [[ord::get_db] findMaster ${family}_$::eco::macro_input_drive]
                if {$strong ne "NULL"} {
                    $cell swapMaster $strong
                    dict set done [$cell getName] 1
                }
            }
        }
    }
    return [dict size $done]
}

# Clock leaves against the target at the slow corner
set balance_scene slow
set leaves [clock_leaves clk]
lassign [leaf_span $leaves] earliest latest
puts [format "ECO: clk leaves from %.3f to %.3f ns at the slow corner" $earliest $latest]
set skew_miss [expr {$latest - $earliest > $eco::leaf_spread}]
set timing_miss [expr {[functional_slack slow] < 0 || [worst_slack -min] < 0 || [slew_misses]}]
if {!$skew_miss && !$timing_miss} {
    puts "ECO: nothing to mend"
    save_stage 11_eco
    exit
}

# Leaf balancing on the extracted wires, each round routed and extracted again. The target
# stays the latest leaf as routed.
set delay [dict create {*}$cts::delay_cells]
set target $latest
for {set round 1} {$skew_miss && $round <= $eco::balance_rounds} {incr round} {
    set before [cell_states]
    global_route -start_incremental
    set balance_caution $eco::caution
    lassign [balance_pass $leaves $target $cts::balance_tolerance $delay] inserted resized
    route_changes $before
    set delay [measured_delays $inserted $delay]
    set leaves [clock_leaves clk]
    lassign [leaf_span $leaves] earliest latest
    puts [format "ECO round %d: clk leaves from %.3f to %.3f ns" $round $earliest $latest]
    report_corners "eco $round"
    if {$latest - $earliest <= $eco::leaf_spread} {
        break
    }
}

set before [cell_states]
global_route -start_incremental
set strengthened [strengthen_macro_inputs]
route_changes $before
report_corners "sram inputs"
puts "SRAM input drivers made stronger: $strengthened"

# Timing and slew on what is left
if {[functional_slack slow] < 0 || [worst_slack -min] < 0 || [slew_misses]} {
    set before [cell_states]
    global_route -start_incremental
    repair_design
    repair_timing -setup_margin 0 -hold_margin $repair::hold_margin
    route_changes $before
    report_corners "eco timing"
}

# Rerouted long nets can break the antenna rule again, and each repair routes a few more nets
set antennas [finish_routes [file join $layout_dir route_drc_eco.rpt]]
extract_corners
report_corners "antennas"

# Nets that the router took round the crowded channels, read on their extracted wires. On r10
# an 80 um net went 2.5 mm round the read channel and reached 2.1 ns of slew at ss. The limit is
# held below the constraints' own here, since sign-off's extraction read 0.54 ns where the flow
# read under 0.5 (r12).
set_max_transition $eco::max_slew [current_design]
for {set round 1} {$round <= $eco::repair_rounds} {incr round} {
    set misses [slew_misses]
    if {!$misses && [functional_slack slow] >= 0 && [worst_slack -min] >= 0} {
        break
    }
    puts "ECO repair round $round: $misses slew misses"
    set before [cell_states]
    global_route -start_incremental
    repair_design
    repair_timing -setup_margin 0 -hold_margin $repair::hold_margin
    route_changes $before
    set antennas [finish_routes [file join $layout_dir route_drc_eco.rpt]]
    extract_corners
    report_corners "eco repair $round"
}
puts "Slew misses after the ECO: [slew_misses]"

# Output buffers, held since placement, made strong enough for their wire to the pin
set before [cell_states]
global_route -start_incremental
set resized 0
set strong [[ord::get_db] findMaster $eco::output_buffer]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match *__buf_* [[$inst getMaster] getName]] && [$inst getMaster] ne $strong} {
            $inst swapMaster $strong
            incr resized
        }
    }
}
route_changes $before
set antennas [finish_routes [file join $layout_dir route_drc_eco.rpt]]
extract_corners
report_corners "output buffers"
puts "Output buffers made stronger: $resized"

set violations 0
set drc [file join $layout_dir route_drc_eco.rpt]
if {[file exists $drc]} {
    set file [open $drc]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}
puts "Router violations after the ECO: $violations"
puts "Antenna violations after the ECO: $antennas"
save_stage 11_eco
