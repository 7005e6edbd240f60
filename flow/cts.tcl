# Clock trees of clk and reg_clk
source [file join [file dirname [info script]] load.tcl]
open_stage 5_place
read_constraints
set_wire_values
set_dont_use $layout::dont_use
set block [ord::get_db_block]

# Macro leaves
# Each macro's clock pins share one buffer with its capture flops, the flops of its wrapper,
# placed among those flops. The tree builder balances the buffer's input like a register's, with
# the time behind it, where it would otherwise give the macros a tree of their own.
set count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set name [$macro getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set loads {}
    set x 0.0
    set y 0.0
    set flops 0
    foreach inst [instances_matching $wrapper.*] {
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            lappend loads [get_pins "[$inst getName]/CLK"]
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr flops
        }
    }
    if {!$flops} {
        fail "$name has no clocked capture flops in $wrapper"
    }
    foreach iterm [$macro getITerms] {
        if {[string match $cts::macro_clock_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend loads [get_pins "$name/[[$iterm getMTerm] getName]"]
        }
    }
    set leaf [string map [list * $count] $cts::leaf_pattern]
    insert_buffer -buffer_cell $cts::macro_leaf_buffer -load_pins $loads \
        -location [list [to_um [expr {$x / $flops}]] [to_um [expr {$y / $flops}]]] -buffer_name $leaf -net_name $leaf
    puts "$leaf drives the clock pins of $name and $flops flops of $wrapper"
    incr count
}
legalize

set options [list -root_buf $cts::root_buffer -buf_list $cts::buffers -max_skew $cts::max_skew -apply_ndr $cts::ndr \
    -max_sink_slew $cts::max_sink_slew -distance_between_buffers $cts::buffer_distance]
if {$cts::trunk} {
    source [file join $flow_dir trunk.tcl]
    lappend options -clk_nets $tree_nets
    lset options [expr {[lsearch -exact $options -apply_ndr] + 1}] $cts::tap_ndr
}
clock_tree_synthesis {*}$options
if {$cts::trunk} {
    drop_single_taps
}

# The builder legalizes its buffers before they join a region, so the legalizer pushes a buffer
# whose sinks lie inside one out to the region's edge, up to 280 um away in the correlation
# array, and its leaf then misses the sink slew. Such buffers go back to their sinks' centre and
# join the region there.
set regions {}
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        lappend regions {*}[[$group getRegion] getBoundaries]
    }
}
proc in_regions {regions x y} {
    foreach box $regions {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set moved 0
foreach pass {1 2} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set x 0.0
        set y 0.0
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr loads
            }
        }
        if {!$loads} {
            continue
        }
        set x [expr {round($x / $loads)}]
        set y [expr {round($y / $loads)}]
        set box [$inst getBBox]
        set here_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set here_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[in_regions $regions $x $y] && ![in_regions $regions $here_x $here_y]} {
            $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
            incr moved
        }
    }
}
puts "Clock buffers moved back among their sinks: $moved"
# The buffer that a clock gate drives alone goes beside the gate where cts::gate_roots asks, so
# that the gate's weak output drives a short wire and the buffer the long one to its leaves, as
# the trunk's large gates drive one buffer beside them (flow/trunk.tcl)
if {$cts::gate_roots} {
    set beside 0
    foreach gate [$block getInsts] {
        set output [$gate findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
            continue
        }
        [[lindex $loads 0] getInst] setLocation {*}[$gate getLocation]
        incr beside
    }
    puts "Clock gates' buffers put beside their gates: $beside"
}
legalize

estimate_parasitics -placement
source [file join $flow_dir balance.tcl]
if {$cts::trunk} {
    report_trunk_slews
    balance_tree $cts::trunk_clock $cts::tap_delay_cells $cts::tap_tolerance $cts::tap_rounds {
        legalize
        estimate_parasitics -placement
    }
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    balance_clock $clock $cts::delay_cells $cts::balance_tolerance $cts::balance_rounds {
        legalize
        estimate_parasitics -placement
    }
}

estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

global_connect
legalize
check_placement
save_stage 7_cts
