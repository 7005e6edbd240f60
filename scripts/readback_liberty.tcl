# One hand-off model read alone by the open timer: it must hold the block's cell
read_liberty $::env(READBACK_LIB)
set cells [get_lib_cells -quiet */$::env(READBACK_BLOCK)]
if {[llength $cells] != 1} {
    puts "LIBERTY FAIL $::env(READBACK_LIB): [llength $cells] cells named $::env(READBACK_BLOCK)"
    exit 1
}
puts "LIBERTY PASS $::env(READBACK_LIB): [llength [get_lib_pins -of_objects $cells]] pins"
exit 0
