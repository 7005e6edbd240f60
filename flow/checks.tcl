# Checks that stop the flow: placement and macros, constraints, supplies
set block [ord::get_db_block]

# Legal placement
if {[catch {check_placement -verbose} message]} {
    fail "the placement is not legal: $message"
}

# Macros: placed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid at $x $y"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros placed legally"

# Constraints: every endpoint timed, every register clocked
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts -nonewline $text
if {[regexp {(?i)warning} $text]} {
    fail "the constraints leave paths untimed (check_setup above)"
}

# Supplies: every supply pin on its net, and each net's grid in one piece
set kinds [list POWER $layout::power_net GROUND $layout::ground_net]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $kinds $type]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $kinds $type]} {
            if {$loose < 20} {
                puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins are not on their supply net"
}
foreach name [list $layout::power_net $layout::ground_net] {
    if {[catch {check_power_grid -net $name} message]} {
        fail "the grid of $name is not connected: $message"
    }
}
puts "Every supply pin is on its net, and both grids are connected"
