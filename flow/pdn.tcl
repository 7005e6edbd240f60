# Power grid: met1 rails, met4 straps over the logic and in the gaps, met5 straps east-west over everything
source [file join [file dirname [info script]] load.tcl]
open_stage 2_taps
set block [ord::get_db_block]

# Supplies, the SRAMs' vccd1 and vssd1 included
set power $layout::power_net
set ground $layout::ground_net
add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$}
add_global_connection -net $power -pin_pattern {^vccd1$}
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $ground -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power -ground $ground

# met4 pitch: a whole fraction of the column pitch, with a pair of straps centred in every gap.
# Rounding the pitch to 10 nm moves the last gap's pair by under 0.1 um.
set columns {}
foreach inst [instances_matching $floorplan::stripe_rams] {
    lappend columns [list [to_um [[$inst getBBox] xMin]] [to_um [[$inst getBBox] xMax]]]
}
set columns [lsort -real -index 0 $columns]
set column_pitch [expr {[lindex $columns 1 0] - [lindex $columns 0 0]}]
set strap4_pitch [expr {round(100 * $column_pitch / round($column_pitch / $grid::strap4_pitch)) / 100.0}]
set pair [expr {2 * $grid::strap4_width + $grid::strap4_pair_spacing}]
set gap_middle [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2}]
set core_x0 [to_um [[$block getCoreArea] xMin]]
set strap4_offset [expr {round(100 * fmod($gap_middle - $pair / 2 - $core_x0, $strap4_pitch)) / 100.0}]
puts [format "met4 straps every %.3f um from %.3f um" $strap4_pitch $strap4_offset]

define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $grid::rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $grid::strap4_width -spacing $grid::strap4_pair_spacing \
    -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $grid::strap5_width -pitch $grid::strap5_pitch \
    -offset $grid::strap5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The macros' met4 rings meet the met5 straps that cross them
define_pdn_grid -name macros -macro -cells $grid::macro_cells -halo $floorplan::halo -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
pdngen

# Feed: block pins on the met5 strap ends at the west and east edges, where the neighbours continue them
set die [$block getDieArea]
set length [um $grid::feed_length]
foreach name [list $power $ground] type {POWER GROUND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType $type
    $bterm setSpecial
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set ends {west 0 east 0}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
                continue
            }
            foreach side {west east} {
                if {$side eq "west" && [$sbox xMin] <= [$die xMin]} {
                    set x0 [$die xMin]
                    set x1 [expr {[$die xMin] + $length}]
                } elseif {$side eq "east" && [$sbox xMax] >= [$die xMax]} {
                    set x0 [expr {[$die xMax] - $length}]
                    set x1 [$die xMax]
                } else {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$sbox getTechLayer] $x0 [$sbox yMin] $x1 [$sbox yMax]
                $bpin setPlacementStatus FIRM
                dict incr ends $side
            }
        }
    }
    dict for {side count} $ends {
        if {$count == 0} {
            fail "$name has no met5 strap reaching the $side edge"
        }
    }
    puts "$name is fed at [dict get $ends west] strap ends on the west edge and [dict get $ends east] on the east edge"
}

foreach name [list $power $ground] {
    if {[catch {check_power_grid -net $name} message]} {
        fail "the grid of $name is not connected: $message"
    }
}

save_stage 3_pdn
