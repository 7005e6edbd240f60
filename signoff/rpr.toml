include = "signoff/rpr.limits.toml"
design = "design.json"

# the layout's build folder; -D layout=... points a run at a copy
[vars]
layout = "build/layout"

[files]
synth = "build/synth/rpr.v"
def = "$layout/rpr_final.def"
gds = "$layout/rpr_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpr_shift.sdc"]

# SRAMs: the layout's LEF copies carry an antenna gate area on each input pin,
# which the kit's LEF lacks; simulation uses our own behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns of slew, which no cell of the kit drives; the SDC holds them to 0.5 ns, the limit the views give their other pins"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "the register port's request, acknowledge and core-ready levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_data", "u_regs.held_depth", "u_regs.held_vote_min"]
reason = "held in reg_clk flops from the request until the acknowledge, and used in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "loaded by a read before the acknowledge rises, and captured in reg_clk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin into rpr_reset_sync alone. The core is released on a clk edge and cleared between edges in no set order. read_hold, the one clk flop that reg_clk reads and no reset clears, loads only while the synchronized request and access_armed are both high, and the assertion can only lower them"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through rpr_reset_sync"

# register bits that no register holds
[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[30]"]
reason = "no register of the map has these bits, and writes ignore them"

# supply feed: the met5 strap ends on the west and east edges, where the neighbouring stripe
# engines continue the straps (written by flow/final.tcl into build/layout/rpr_power_sources.toml)
[power]
sources.VPWR = [
    ["met5", 5.000, 1384.480],
    ["met5", 2660.700, 1384.480],
    ["met5", 5.000, 1330.080],
    ["met5", 2660.700, 1330.080],
    ["met5", 5.000, 1275.680],
    ["met5", 2660.700, 1275.680],
    ["met5", 5.000, 1221.280],
    ["met5", 2660.700, 1221.280],
    ["met5", 5.000, 1166.880],
    ["met5", 2660.700, 1166.880],
    ["met5", 5.000, 1112.480],
    ["met5", 2660.700, 1112.480],
    ["met5", 5.000, 1058.080],
    ["met5", 2660.700, 1058.080],
    ["met5", 5.000, 1003.680],
    ["met5", 2660.700, 1003.680],
    ["met5", 5.000, 949.280],
    ["met5", 2660.700, 949.280],
    ["met5", 5.000, 894.880],
    ["met5", 2660.700, 894.880],
    ["met5", 5.000, 840.480],
    ["met5", 2660.700, 840.480],
    ["met5", 5.000, 786.080],
    ["met5", 2660.700, 786.080],
    ["met5", 5.000, 731.680],
    ["met5", 2660.700, 731.680],
    ["met5", 5.000, 677.280],
    ["met5", 2660.700, 677.280],
    ["met5", 5.000, 622.880],
    ["met5", 2660.700, 622.880],
    ["met5", 5.000, 568.480],
    ["met5", 2660.700, 568.480],
    ["met5", 5.000, 514.080],
    ["met5", 2660.700, 514.080],
    ["met5", 5.000, 459.680],
    ["met5", 2660.700, 459.680],
    ["met5", 5.000, 405.280],
    ["met5", 2660.700, 405.280],
    ["met5", 5.000, 350.880],
    ["met5", 2660.700, 350.880],
    ["met5", 5.000, 296.480],
    ["met5", 2660.700, 296.480],
    ["met5", 5.000, 242.080],
    ["met5", 2660.700, 242.080],
    ["met5", 5.000, 187.680],
    ["met5", 2660.700, 187.680],
    ["met5", 5.000, 133.280],
    ["met5", 2660.700, 133.280],
    ["met5", 5.000, 78.880],
    ["met5", 2660.700, 78.880],
    ["met5", 5.000, 24.480],
    ["met5", 2660.700, 24.480],
]
sources.VGND = [
    ["met5", 5.000, 1411.680],
    ["met5", 2660.700, 1411.680],
    ["met5", 5.000, 1357.280],
    ["met5", 2660.700, 1357.280],
    ["met5", 5.000, 1302.880],
    ["met5", 2660.700, 1302.880],
    ["met5", 5.000, 1248.480],
    ["met5", 2660.700, 1248.480],
    ["met5", 5.000, 1194.080],
    ["met5", 2660.700, 1194.080],
    ["met5", 5.000, 1139.680],
    ["met5", 2660.700, 1139.680],
    ["met5", 5.000, 1085.280],
    ["met5", 2660.700, 1085.280],
    ["met5", 5.000, 1030.880],
    ["met5", 2660.700, 1030.880],
    ["met5", 5.000, 976.480],
    ["met5", 2660.700, 976.480],
    ["met5", 5.000, 922.080],
    ["met5", 2660.700, 922.080],
    ["met5", 5.000, 867.680],
    ["met5", 2660.700, 867.680],
    ["met5", 5.000, 813.280],
    ["met5", 2660.700, 813.280],
    ["met5", 5.000, 758.880],
    ["met5", 2660.700, 758.880],
    ["met5", 5.000, 704.480],
    ["met5", 2660.700, 704.480],
    ["met5", 5.000, 650.080],
    ["met5", 2660.700, 650.080],
    ["met5", 5.000, 595.680],
    ["met5", 2660.700, 595.680],
    ["met5", 5.000, 541.280],
    ["met5", 2660.700, 541.280],
    ["met5", 5.000, 486.880],
    ["met5", 2660.700, 486.880],
    ["met5", 5.000, 432.480],
    ["met5", 2660.700, 432.480],
    ["met5", 5.000, 378.080],
    ["met5", 2660.700, 378.080],
    ["met5", 5.000, 323.680],
    ["met5", 2660.700, 323.680],
    ["met5", 5.000, 269.280],
    ["met5", 2660.700, 269.280],
    ["met5", 5.000, 214.880],
    ["met5", 2660.700, 214.880],
    ["met5", 5.000, 160.480],
    ["met5", 2660.700, 160.480],
    ["met5", 5.000, 106.080],
    ["met5", 2660.700, 106.080],
    ["met5", 5.000, 51.680],
    ["met5", 2660.700, 51.680],
]
