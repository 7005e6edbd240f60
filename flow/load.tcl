# Reading and saving shared by the layout stages; make passes the inputs in the environment
source [file join [file dirname [info script]] settings.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set stage_start [clock milliseconds]
set_thread_count $::env(LAYOUT_THREADS)

proc fail {message} {
    puts "ERROR: $message"
    exit 1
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

proc open_stage {name} {
    read_libraries
    read_db [file join $::layout_dir $name.odb]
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

proc set_wire_values {} {
    set_routing_layers -signal $::layout::signal_layers -clock $::layout::clock_layers
    set_wire_rc -signal -layer $::layout::signal_rc_layer
    set_wire_rc -clock -layer $::layout::clock_rc_layer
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
