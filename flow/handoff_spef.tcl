# Hand-off: parasitics of the routed design at one corner, extracted with the kit's rules for it
source [file join [file dirname [info script]] load.tcl]
set corner $::env(HANDOFF_CORNER)
read_db [file join $layout_dir $::env(HANDOFF_STAGE).odb]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [rc_rules $corner]
write_spef $::env(HANDOFF_SPEF)
puts "Parasitics of $corner with the [dict get $layout::rc_kind $corner] rules: $::env(HANDOFF_SPEF)"
