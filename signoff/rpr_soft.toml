include = "signoff/rpr.limits.toml"
design = "eco/soft.json"

# the patched copy that make soft-rtl writes from eco/soft.patch
[vars]
soft = "build/soft"

[files]
synth = "$soft/synth/rpr.v"

# SRAMs: simulation uses our own behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"
