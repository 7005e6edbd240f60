# Scan stitch by location: one clock a chain, the largest clock's flops in strips of equal count
# Each chain runs north up the west half of its strip and back down the east half, so that
# it starts and ends near its pins on the south edge. Falling-edge flops go last in their chain.

set block [ord::get_db_block]

# Clock port behind a clock pin, and whether it arrives inverted, through buffers, inverters and clock gates
proc clock_of {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach candidate [$cell getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set input [lindex $inputs 0]
            if {[string match *inv* [[$cell getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
        }
        set net [$input getNet]
    }
    return ""
}

proc clock_pin {inst} {
    foreach pin {CLK CLK_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# A synchronizer's first stage samples another clock's flop, or a constant in a reset synchronizer.
# A chain must not end on one, or the crossing reaches the scan output.
proc first_sync_stage {inst clock} {
    if {[string match -nocase *sync* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL"} {
            return 1
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {![llength [$net getBTerms]]}]
        }
        set master [$driver getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            return [expr {[lindex [clock_of [clock_pin $driver]] 0] ne $clock}]
        }
        if {[string match *conb* [$master getName]]} {
            return 1
        }
        set inputs {}
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# A chain's last flop drives scan_out in functional mode too, so it must be cleared by a reset
# that is asserted asynchronously: a flop without one leaves scan_out unknown after reset.
proc has_async_reset {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set tied 0
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal] && [string match *conb* [[[$candidate getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 1
        }
    }
    return 0
}

proc fit_to_end {inst clock} {
    expr {[has_async_reset $inst] && ![first_sync_stage $inst $clock]}
}

# Scan flops by clock: {inst x y falling}
set by_clock {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    set pin [clock_pin $inst]
    set source [clock_of $pin]
    if {$source eq ""} {
        fail "scan flop [$inst getName] is clocked from no port"
    }
    lassign $source clock inverted
    set falling [expr {([[$pin getMTerm] getName] eq "CLK_N") != $inverted}]
    set box [$inst getBBox]
    dict lappend by_clock $clock [list $inst \
        [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] $falling]
}
set counts {}
dict for {clock flops} $by_clock {
    lappend counts [list $clock [llength $flops]]
}
set clocks [lmap entry [lsort -integer -index 1 $counts] {lindex $entry 0}]
if {[llength $clocks] > $scan::chains} {
    fail "[llength $clocks] clocks need more than $scan::chains chains"
}

# Order within a chain: up the west half, down the east half, in bands of four rows crossed alternately
proc serpentine {flops} {
    set band_height [expr {4 * $layout::row_height}]
    set sorted [lsort -real -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set order {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {-increasing -decreasing} {
        set keyed {}
        foreach flop $part {
            set band [expr {int(floor([lindex $flop 2] / $band_height))}]
            set across [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
            lappend keyed [concat $flop $band $across]
        }
        set keyed [lsort -real -index 5 $keyed]
        foreach flop [lsort -integer $direction -index 4 $keyed] {
            lappend order [lrange $flop 0 3]
        }
    }
    return [concat [lsearch -all -inline -index 3 $order 0] [lsearch -all -inline -index 3 $order 1]]
}

set chains {}
foreach clock $clocks {
    set flops [dict get $by_clock $clock]
    set count [expr {$clock eq [lindex $clocks end] ? $scan::chains - [llength $clocks] + 1 : 1}]
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set order [serpentine [lrange $flops $first $last]]

        # End on a flop with an asynchronous reset that is no synchronizer's first stage: the
        # nearest one before the end on the same edge moves there
        set end [expr {[llength $order] - 1}]
        if {![fit_to_end [lindex $order end 0] $clock]} {
            for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
                set flop [lindex $order $other]
                if {[lindex $flop 3] == [lindex $order end 3] && [fit_to_end [lindex $flop 0] $clock]} {
                    set order [linsert [lreplace $order $other $other] end $flop]
                    break
                }
            }
            if {$other < 0} {
                fail "no flop of a $clock chain on the last one's edge has an asynchronous reset and can end it"
            }
        }
        set middle_x 0.0
        foreach flop $order {
            set middle_x [expr {$middle_x + [lindex $flop 1]}]
        }
        lappend chains [list [expr {$middle_x / [llength $order]}] $clock $order]
    }
}

# Chains to the scan pin pairs, both taken from west to east
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set pairs {}
for {set index 0} {$index < $scan::chains} {incr index} {
    set bterm [$block findBTerm "$scan::in_port\[$index\]"]
    if {$bterm eq "NULL"} {
        fail "no port $scan::in_port\[$index\]"
    }
    lappend pairs [list $index [to_um [[$bterm getBBox] xMin]]]
}
set pairs [lsort -real -index 1 $pairs]
set chains [lsort -real -index 0 $chains]

# Cells left driving nothing, such as the ties on the scan outputs, go
proc remove_dead {cells} {
    set removed {}
    while {[llength $cells]} {
        set cell [lindex $cells 0]
        set cells [lrange $cells 1 end]
        if {[dict exists $removed $cell]} {
            continue
        }
        set live 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        lappend cells [$candidate getInst]
                    }
                }
            }
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        dict set removed $cell 1
        puts "Removed [$cell getName] ([[$cell getMaster] getName]), which drove nothing"
        odb::dbInst_destroy $cell
    }
}

set enable_net [port_net $scan::enable_port]
set record [open [file join $layout_dir scan_chains.txt] w]
foreach chain $chains pair $pairs {
    lassign $chain middle_x clock order
    set index [lindex $pair 0]
    set net [port_net "$scan::in_port\[$index\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect $enable_net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_q"]
            $q connect $net
        }
    }

    set out [$block findBTerm "$scan::out_port\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
                $iterm disconnect
            }
        }
        $out disconnect
        if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
        remove_dead $drivers
    }
    $out connect $net

    puts [format "Chain %d: %s, %d flops, middle at x %.0f um" $index $clock [llength $order] $middle_x]
    puts $record "chain $index clock $clock flops [llength $order] in $scan::in_port\[$index\] out $scan::out_port\[$index\]"
    foreach flop $order {
        puts $record "  [[lindex $flop 0] getName]"
    }
}
close $record
