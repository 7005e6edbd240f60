r03: first routed layout and a sign-off probe
=============================================

Stage reached: GDS, on the netlist at ``LAGS`` 32 (before the change to 40),
with the clock tree, repair, routing and one ECO round of commit 2382d50's
first version. Sign-off ran on a copy (``--only timing,layout,decks,logic``,
build/signoff-probe1).

What the flow measured: the tree built on the technology LEF's wire values
routed with 0.7 ns of skew and -1.26 ns of setup slack, because extraction
with the kit's rules gives about twice the capacitance (0.17 fF/um). With
wire values fitted per layer to extraction and leaf balancing, skew at ss
came to 329 ps (tt 164, ff 106), setup +0.177 ns and hold +0.039 ns at the
flow's own final timing. The router's violations went 502, 90, 20, 7, 0 over
its passes.

Sign-off's findings, and the fix that followed in the flow or the
configuration:

==================================================================  ========================================
finding                                                             fix
==================================================================  ========================================
clocks: clock-pin slew at tt 230 ps on 1,724 of 5,698 pins          clock buffers that legalization pushed
(limit 150)                                                         out of the correlation region are moved
                                                                    back to their sinks
electrical: 31 pins over 0.5 ns, all on chained delay cells         no delay cell behind another one
electrical: 42 ports meet logic with no buffer                      port buffers held against the ECO's
                                                                    resizing
antenna: 4 nets, met4, ratio up to 6,302 against 2,774              repaired again after the ECO (open)
lvs: the three mirrored previous-strip macros one macro height      the GDS places each SRAM from the DEF
low in the GDS
structure: 8 unread inputs (reg_wdata bits no register holds)       listed under [[allow]]
crossings: 814 crossings not listed                                 six [[crossing]] entries
rtl: 503 registers differ                                           none: the netlist was older than the RTL
power: the workload fails on the final netlist                      none: the netlist was at LAGS 32 and the
                                                                    cases at 40
==================================================================  ========================================

Passed in this probe: size, grid, equiv, placement, parasitics, corners,
slack (setup and hold at every corner), macros, routing, constrained,
exceptions, sdc. DRC was still running when this record was written.
