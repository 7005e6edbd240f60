# Placement: global placement, scan stitch by location, repair, detailed placement and the CI checks
source [file join [file dirname [info script]] load.tcl]
open_stage 4_scan
read_constraints
set_wire_values
set_dont_use $layout::dont_use

# Routability mode swelled cells between the SRAMs and overflowed their channels, so it stays off
set options [list -density $place::density -random_seed $place::seed]
if {$place::timing_driven} {
    lappend options -timing_driven
}
if {$place::routability_driven} {
    lappend options -routability_driven
}
global_placement {*}$options

source [file join $flow_dir scan_stitch.tcl]

# The scan enable and other wide nets get their buffer trees here
estimate_parasitics -placement
repair_design
global_connect

# Cells that the placer left inside a region, the repairs' buffers among them, join its group.
# The regions only hold their own cells in, but the legalizer keeps all others out of them and
# would move these by hundreds of microns.
set block [ord::get_db_block]
foreach group [$block getGroups] {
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
detailed_placement

source [file join $flow_dir checks.tcl]

save_stage 5_place

# Netlist for the equivalence check, without the taps and end caps, which have no logic
write_verilog -remove_cells [list $taps::tap_cell $taps::endcap_cell] $::env(PLACED_NETLIST)
