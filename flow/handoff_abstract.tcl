# Hand-off: LEF abstract and netlists of the routed design
source [file join [file dirname [info script]] load.tcl]
read_db [file join $layout_dir $::env(HANDOFF_STAGE).odb]

# Every layer in use is blocked over the whole block, so the top routes over it on nothing but
# met5 between the supply pins. The pins come from the database, the supply pins among them on
# the met5 strap ends that the grid stage made.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Taps, end caps and fill have no function and no signal pin, so the plain netlist leaves them
# out. The netlist with supplies holds every cell of the GDS, as LVS at the top needs it.
write_verilog -remove_cells [list $taps::tap_cell $taps::endcap_cell {*}$final::fill_cells] $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
