# Clock skew and insertion delay of every clock at ss, tt and ff, over all registers and macro clock pins
# Each pin's latency is taken midway between its early and late arrival, as sign-off takes it.
source [file join [file dirname [info script]] load.tcl]
set stage $::env(SKEW_STAGE)
set target $::env(SKEW_TARGET)

# One scene a corner; the macros have a typical view only, which every corner reads
define_corners {*}$layout::skew_corners
foreach corner $layout::skew_corners {
    read_liberty -corner $corner [string map [list CORNER $corner] $::env(CELL_LIB_PATTERN)]
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $layout_dir $stage.odb]
set ::clock_tree_built 1
read_constraints
set_wire_values

# Routed stages are extracted with the kit's rules for each corner, earlier ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    foreach corner $layout::skew_corners {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [rc_rules $corner]
        set spef [file join $layout_dir skew_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Latency at one pin and corner, or "" where the clock does not reach it
proc latency {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Sinks of each clock: register clock pins, clock-gate cells left out, and macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string match *clkp* [[$inst liberty_cell] name]] || [string match sky130_sram* [[$inst liberty_cell] name]]} {
        continue
    }
    dict lappend sinks register $pin
}
# Port registers, the stream inputs' first and the outputs' last, which sign-off holds near the mean
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports $layout::stream_ports -filter "direction == input"] -endpoints_only] \
    [get_fanin -to [get_ports $layout::stream_ports -filter "direction == output"] -startpoints_only]] {
    if {[get_property $pin is_port]} {
        continue
    }
    dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [dict get $sinks register] {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        dict lappend sinks port $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match $cts::macro_clock_pins [[$iterm getMTerm] getName]]} {
                dict lappend sinks macro [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}

set report [open [file join $layout_dir skew_$stage.rpt] w]
proc say {text} {
    puts $text
    puts $::report $text
}
say [format "Clock latency and skew of %s (ns, midway between early and late), target skew %.3f ns" $stage $target]
say [format "%-8s %-6s %-9s %6s %8s %8s %8s %8s  %s" clock corner sinks count min mean max skew verdict]
set failed 0
foreach clock [lmap c [all_clocks] {get_name $c}] {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set all {}
        set port_values {}
        foreach kind {register macro port} {
            set values {}
            set extremes {}
            foreach pin [dict get $sinks $kind] {
                set value [latency [get_full_name $pin] $clock $corner]
                if {$value ne ""} {
                    lappend values $value
                    lappend extremes [list $value [get_full_name $pin]]
                }
            }
            if {![llength $values]} {
                continue
            }
            if {$kind ne "port"} {
                set all [concat $all $values]
            } else {
                set port_values $values
            }
            set sorted [lsort -real -index 0 $extremes]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            say [format "%-8s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f  earliest %s, latest %s" $clock $corner $kind \
                [llength $values] [lindex $sorted 0 0] $mean [lindex $sorted end 0] \
                [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] [lindex $sorted 0 1] [lindex $sorted end 1]]
        }
        if {![llength $all]} {
            say [format "%-8s %-6s no sink reached: the clock has no tree" $clock $corner]
            incr failed
            continue
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set skew [expr {$high - $low}]
        set verdict [expr {$skew <= $target ? "within" : "OVER"}]
        if {$skew > $target} {
            incr failed
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        say [format "%-8s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s target" $clock $corner all [llength $all] \
            $low $mean $high $skew $verdict]
        if {[llength $port_values]} {
            set off [tcl::mathfunc::max {*}[lmap value $port_values {expr {abs($value - $mean)}}]]
            say [format "%-8s %-6s port registers lie within %.3f ns of the mean of all sinks" $clock $corner $off]
        }
    }
}
close $report
if {$failed} {
    fail "$failed clock and corner pairs over the target or without a tree"
}
