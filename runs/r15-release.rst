r15: release 1.1
================

``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit 0e0c51c, tagged ``v1.1``, into an empty ``build/``, with an empty
``HOME``; 48 min 40 s. It is r14 again with the fix to ``make signoff`` that
builds the base's floorplan before the soft layout's own make starts
(commit f2cd39f), and with pending rows and review text brought up to date.
The layout stages ran once each, and the own checks read the layout that
sign-off signed off. The final DEF is byte-identical to r14's (sha256
81162cd6...), and every figure below equals r14's.

Base
----

``SIGNOFF PASS``, 29 checks passed, 5 not applicable (``frozen``,
``rebuilt``, ``levels``, ``faults``, ``record``):

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: ... setup_slack_ns=0.59916 ...
    SIGNOFF PASS rpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============================
figure                                 base
=====================================  ==============================
die, um                                2,665.70 x 1,438.88 (3,835,622 um2), aspect 1.85
core, um                               2,645.46 x 1,417.12 (3,748,934 um2), aspect 1.87
cells from synthesis / placed          26,303 / 44,686
cell area, um2                         453,267 (45.4% of the core less the macros; 40.7% placed)
setup slack, func, ss / tt / ff, ns    +0.599 / +3.379 / +4.463, TNS 0
hold slack, func, ss / tt / ff, ns     +0.479 / +0.192 / +0.091
setup slack, shift, ss / tt / ff, ns   +16.835 / +18.182 / +18.571 (hold as func)
clock skew and mean latency, clk       440 ps by sign-off; 5.216 / 2.891 / 1.899 ns at ss / tt / ff
mean latency, reg_clk                  1.462 / 0.829 / 0.557 ns
port skew at ss                        149 ps (clk), 44 ps (reg_clk)
clock slew at tt                       103 ps (limit 150)
IR drop, worst rail                    0.52% VPWR (9.4 mV), 0.50% VGND (9.0 mV)
power, bench workload                  191.5 mW, 144.4 mW of it the macros
DRC, LVS, antennas, router             0, clean, 0, 0
global route overflow                  1,354 gcell edges, closed by the router
coverage, mutants                      99.8% lines, 99.2% branches; 100%, 100% of control
=====================================  ==============================

The worst slew at the SRAMs' address pins is 0.422 ns at ss, 0.264 ns at tt
and 0.181 ns at ff (``u_prev_ram0`` ``addr0[5]``).

The project's own checks passed (scan shift through all 8 chains and its two
planted faults, the reset checks of the RTL and the placed netlist and their
planted fault, the floorplan check at 40.7% of the core less the macros and
55.8% in the west zone, the known misses with ``one_pixel_line``'s 1
mismatch, the bench at ``LAGS`` 32), except the skew report:

::

    clk  ss_100C_1v60 all  6169  4.965  5.083  5.294  0.329  OVER target
    clk  tt_025C_1v80 all  6169  2.698  2.793  2.955  0.257  within target
    clk  ff_n40C_1v95 all  6169  1.762  1.836  1.935  0.172  within target
    clk  port registers within 0.158 / 0.089 / 0.065 ns of the mean

Soft
----

As in r14, the soft layout stopped before detailed routing (2,293 gcell
edges over, against the gate's 2,000; -0.553 ns at ss at global route), and
``make signoff`` reported ``soft revision NOT signed off: its layout stopped``
and failed.

Hand-off
--------

After the run, in the same checkout, ``make handoff THREADS=4`` built the
base's views from this run's database (its manifest names commit 0e0c51c
"with uncommitted changes", which are the ``runs/signoff.csv`` that
``--record`` wrote), ``make handoff-readback THREADS=4`` read them back, 6
parts passed and 0 failed, and ``make readme-picture`` drew
``doc/rpr_layout.png``. The models' sessions read setup +0.523 / +3.448 /
+4.513 ns and hold +0.344 / +0.147 / +0.063 ns at ss / tt / ff in ``func``,
and a minimum period of 11.598 ns for ``clk`` at ss. The read-back top's
slacks are in ``doc/integration.rst``.

Tried after this run and not taken
----------------------------------

Leaf balancing on the global routes, two rounds with the ECO's margin on the
delay cells, built on the layout of 0e0c51c outside any release run. It
narrowed the leaves at global route from 0.46 to 0.30 ns in the base and
from 0.44 to 0.31 ns in the soft revision. The soft revision's timing at
global route then passed the gate (+0.124 ns after repair), but its overflow
rose to 2,438 edges, its routed leaves spread from 5.376 to 6.528 ns, and the
ECO stopped in its second round with 3,904 um2 of delay cells that found no
room in the rows (DPL-0036). In the base the skew report read 329 ps at ss
again; the flow's functional setup at ss after the final stage was +0.592 ns
against r15's +0.523, and its setup with the test pins' paths -0.095 ns
against +0.124. Neither revision gained enough to take it, and the flow is as
it was in r15.

A fine step at the end of the ECO's balancing, built on r15's layout: each
early leaf's driver made one size smaller where the timer kept its sinks at
or before the target, and put back where its sinks' slew at ss passed
0.20 ns (375 made smaller, 15 put back). The earliest leaf moved from 4.964
to 4.931 ns, not later: a smaller driver also loads its parent less, so its
siblings come earlier. Fast-corner hold fell to +0.023 ns in the flow. The
run was stopped after the ECO, and the step not taken.

After this run
--------------

A read of the soft revision's stages against r13's showed that its
floorplan, placement and netlist are byte-identical in both, so the halving
of long clock nets (commit 4c0cb55) was the one change ahead of its gate. Its
one buffer made its branch later, the leaf balancing after it rose to a
target 71 ps later and inserted 677 delay cells against 438, and global route
then missed the gate (2,293 edges over and -0.553 ns, against r13's 1,887 and
+0.059 ns). The halving was taken out (commit a98cbd7), and the soft layout
then passed the gate with r13's figures to the last digit; run r16 follows.
