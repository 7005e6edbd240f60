# Picture of the routed design, drawn by the open tool from the final DEF
source [file join [file dirname [info script]] settings.tcl]
set layout_dir $::env(LAYOUT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(LAYOUT_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# Macros, cells and signal wires; the supply grid and fill stay out of the way
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set picture [file normalize [file join $layout_dir rpr_routed.png]]
set picture_width 2400
if {[info exists ::env(PICTURE)]} {
    set picture [file normalize $::env(PICTURE)]
    set picture_width $::env(PICTURE_WIDTH)
}
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    save_image -resolution [expr {$::width_um / double($::picture_width)}] $::picture
} false
if {![file exists $picture]} {
    puts "ERROR: [file tail $picture] was not drawn"
    exit 1
}
