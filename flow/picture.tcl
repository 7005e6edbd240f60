# Pictures of the placed design with its global-route congestion, drawn by the open tool from the DEF
source [file join [file dirname [info script]] settings.tcl]
set layout_dir $::env(LAYOUT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(LAYOUT_MACRO_LEFS) {
    read_lef $lef
}
read_def [file join $layout_dir 6_groute.def]

# The congestion map needs a global route in this session, so the open tool routes the same
# placement with the same layers and adjustments
set_routing_layers -signal $layout::signal_layers -clock $layout::clock_layers
foreach {layer adjustment} $route::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Macros, cells, pins, the correlation region, blockages and the congestion map; no wires.
# The display controls exist only in the GUI, which runs the drawing and closes again.
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set picture_dir [file normalize $layout_dir]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_heatmap Routing DisplayMin 60
    gui::set_heatmap Routing Alpha 110
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution [expr {$::width_um / 2400.0}] [file join $::picture_dir rpr_layout.png]
    save_image -resolution [expr {$::width_um / 800.0}] [file join $::picture_dir rpr_layout_small.png]
} false
foreach name {rpr_layout.png rpr_layout_small.png} {
    if {![file exists [file join $layout_dir $name]]} {
        puts "ERROR: $name was not drawn"
        exit 1
    }
}
