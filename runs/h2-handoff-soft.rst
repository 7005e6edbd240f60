h2: the soft revision's views of release 1.0, read back
=======================================================

Stage reached: the read-back of the soft revision's hand-off views. The views
are those that ``make handoff LAYOUT=build/layout-soft
HANDOFF=build/handoff/soft`` built after run r13 in that run's clean checkout
of commit 5b6a656 (tag ``v1.0``); their ``manifest.txt`` names that commit
"with uncommitted changes", which are the ``runs/signoff.csv`` that r13's
``--record`` wrote. Before the read-back, ``make -q`` on the manifest and on
the LEF, netlists and GDS, with the soft layout's variables, answered that
all of them were up to date (run by hand, not logged), and the read-back's
log starts with its first part, with no stage rebuilt.

The read-back ran in the same checkout, at 4 threads, in 116 s::

    make handoff-readback LAYOUT=build/layout-soft HANDOFF=build/handoff/soft \
        LAYOUT_NETLIST=build/soft/synth/rpr.v FLOORPLAN_FROM=build/layout/1_floorplan.odb \
        THREADS=4 READBACK_DIR=build/readback/soft READBACK_FEED=signoff/rpr_soft.toml \
        READBACK_BENCH_FILES="build/soft/tb/rpr_tb_pkg.sv build/soft/tb/rpr_tb_stream.sv \
                              build/soft/tb/rpr_tb_host.sv build/soft/tb/rpr_tb.sv"

The bench files are the soft revision's, which read each case's settings and
expected outputs from its ``soft_`` folder; the twelve runs are the base's
list, which is also the soft bench's. Every part passed:

::

    ABSTRACT PASS: 2665.7 x 1438.88 um, 219 signal pins on their edges in order, 104 supply pins at the feed points, met1 met2 met3 met4 met5 blocked
    GDS PASS: top rpr 2665.70 x 1438.88 um, 221 pins in 323 shapes labelled and drawn on datatypes 16 and 20
    PINS PASS: 219 signal pins and both supplies agree in the LEF and 6 models; top with 132 launching and 81 capturing flops
    read-back top, func and shift at ss, tt and ff: PASS (routing: 0 violations, 0 nets without wires)
    netlist, bench runs workload to registers: PASS, each with latency_excess_cycles 112
    netlist with supplies, bench run registers: PASS
    6 passed, 0 failed

The models' sessions gave these figures of the block (flow's own extraction
and timer, one corner a session):

===============  =============  =============  =============
figure           ss             tt             ff
===============  =============  =============  =============
func setup       -1.732 ns      +1.760 ns      +2.934 ns
func hold        +0.456 ns      +0.183 ns      +0.089 ns
shift setup      +12.208 ns     +15.699 ns     +16.873 ns
clk arrival      5.274 ns       2.883 ns       1.878 ns
reg_clk arrival  0.884 ns       0.500 ns       0.338 ns
===============  =============  =============  =============

The negative setup at ss is the soft layout's own miss inside the block
(r13's sign-off read -1.508 ns on the SRAM read captures). The model carries
it as a minimum period of 15.635 ns for ``clk`` at ss (the base's model of
r13: 11.642 ns; of r15: 11.598 ns). That is about twice the half period of the failing SRAM read
paths and their miss together (2 x (6.061 + 1.732) = 15.59 ns), so a top that
reads this model sees the block fail at 82.5 MHz.

Not read back: views of the soft revision from the current flow, whose soft
layout stops at global route (r14, r15); LVS of the netlist with supplies.
