# Read-back of the hand-off views: the block placed as a macro in a small top, routed to its pins
# and timed through its model at one corner in one mode
set handoff $::env(HANDOFF)
set out $::env(READBACK_DIR)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set name ${mode}_$corner
set faults {}
set_thread_count $::env(READBACK_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef [file join $handoff rpr.lef]
read_liberty [string map [list CORNER $corner] $::env(CELL_LIB_PATTERN)]
read_liberty [file join $handoff rpr_$name.lib]
read_verilog [file join $out rpr_readback.v]
link_design rpr_readback
read_sdc [file join [file dirname [info script]] readback_top.sdc]

# Floorplan: the block with room for the flops all round. Its origin sits on whole sites, rows
# and met2 and met3 tracks of the top, so that its own rows and pins line up with the top's.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster rpr]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set margin_x 59.80
set margin_y 59.84
set die_x [expr {$width + 2 * $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
    -core_area [list 10.12 10.88 [expr {$die_x - 10.12}] [expr {$die_y - 10.88}]] -site unithd
make_tracks
place_macro -macro_name u_rpr -location [list $margin_x $margin_y] -orientation R0 -exact
set macro [$block findInst u_rpr]
$macro setPlacementStatus FIRM

# A halo round the block that no cell of the top may take: the abstract blocks every metal up
# to its edge, and a clock buffer of the top's tree legalized flush against its east edge had no
# access point for its input (release 1.4's base views; the soft views of release 1.2)
set halo [expr {round(5.0 * $units)}]
set box [$macro getBBox]
foreach {x0 y0 x1 y1} [list \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}] \
    [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] \
    [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin] \
    [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]] {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Ports and flops
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.6
detailed_placement
check_placement
set_routing_layers -signal met1-met4
estimate_parasitics -placement

# Pins of the block by interface
proc block_pins {pattern direction} {
    get_pins -of_objects [get_cells u_rpr] -filter "direction == $direction && name =~ $pattern"
}
set groups [list \
    west "stripe_* prev_* next_*" input \
    register "reg_req reg_write reg_addr* reg_wdata*" input \
    scan "scan_in*" input \
    east "out_*" output \
    register "reg_ack reg_rdata*" output \
    scan "scan_out*" output]

# Clock arrival at the block's clock pin, and the earliest and latest at the top's flops
proc latencies {clock} {
    set block_pin [get_pins u_rpr/$clock]
    set flops [get_pins -of_objects [get_cells -filter "ref_name == sky130_fd_sc_hd__dfxtp_1" *] -filter "name == CLK"]
    set times {}
    foreach pin $flops {
        if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
    set times [lsort -real $times]
    list [get_property $block_pin arrival_max_rise] [lindex $times 0] [lindex $times end]
}

# Worst slack of the paths into or out of a group of pins, or "none"
proc worst {pins direction delay} {
    set where [expr {$direction eq "input" ? "-to" : "-through"}]
    set paths [find_timing_paths $where $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc report_groups {label} {
    set lines {}
    foreach {group pattern direction} $::groups {
        set pins {}
        foreach item $pattern {
            set pins [concat $pins [block_pins $item $direction]]
        }
        set setup [worst $pins $direction max]
        set hold [worst $pins $direction min]
        lappend lines [format "%-9s %-9s %-6s setup %8s  hold %8s  (%d pins)" $label $group $direction $setup $hold [llength $pins]]
        if {$label eq "tree"} {
            foreach {kind value} [list setup $setup hold $hold] {
                if {$value eq "none" || $value < 0} {
                    lappend ::faults "$group ${direction}s: $kind slack $value"
                }
            }
        }
    }
    return $lines
}

# Ideal clocks: the top's flops and the block's registers on the same edge, for the model takes
# the block's insertion delay off its clock pin
set lines [report_groups ideal]

# A tree of the top's own, built to the block's insertion delay from the model
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
detailed_placement
estimate_parasitics -placement
foreach clock {clk reg_clk} {
    lappend lines [format "tree      %-7s latency at the block %.3f ns, top flops %.3f to %.3f ns" $clock \
        {*}[latencies $clock]]
}
set lines [concat $lines [report_groups tree]]

# Routing to the block's pins, through its abstract
global_route -allow_congestion
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc [file join $out drc_$name.rpt] -verbose 0
set drc [file join $out drc_$name.rpt]
set markers [expr {[file exists $drc] ? [regexp -all -line {^\s*violation type} [read [open $drc]]] : 0}]
set opens 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr opens
    }
}
lappend lines "routing: $markers violations, $opens nets without wires"
if {$markers > 0 || $opens > 0} {
    lappend faults "routing left $markers violations and $opens nets without wires"
}

report_checks -path_delay max -through [get_pins -of_objects [get_cells u_rpr]] -group_path_count 3 -digits 3 \
    > [file join $out paths_$name.rpt]
report_checks -path_delay min -through [get_pins -of_objects [get_cells u_rpr]] -group_path_count 3 -digits 3 \
    >> [file join $out paths_$name.rpt]

foreach line $lines {
    puts $line
}
foreach fault $faults {
    puts "  fault: $fault"
}
puts "READBACK [expr {[llength $faults] ? {FAIL} : {PASS}}] $name"
