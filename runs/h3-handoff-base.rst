h3: the base revision's views of release 1.4, read back
=======================================================

After run r19, in its checkout (commit 17e5f4d, ``build/`` as that run left
it), ``make handoff THREADS=4`` built the base's views from r19's routed
database in 39 s. Its manifest names commit 17e5f4d "with uncommitted
changes", which are the ``runs/signoff.csv`` that ``--record`` wrote. The
layout stages were marked up to date on make's command line (``-o``) and
none ran again.

The models' sessions, each with one corner loaded (the flow's own timer and
extraction):

================  =============  =============  =============
figure            ss             tt             ff
================  =============  =============  =============
func setup        +0.008 ns      +3.706 ns      +4.646 ns
func hold         +0.365 ns      +0.158 ns      +0.068 ns
shift setup       +16.965 ns     +18.242 ns     +18.595 ns
shift hold        +0.483 ns      +0.203 ns      +0.101 ns
clk arrival       4.118 ns       2.275 ns       1.496 ns
reg_clk arrival   1.218 ns       0.689 ns       0.462 ns
================  =============  =============  =============

The ``func`` model at ss gives a minimum period of 12.113 ns for ``clk``,
8 ps under the 12.121 ns of 82.5 MHz. Sign-off's setup slack on the same
layout is +0.224 ns (r19), so the flow's timing reads 0.216 ns worse here,
against 0.08 ns on r15's layout with the builder's tree. Where the
difference comes from was not traced.

Read-back
---------

``make handoff-readback THREADS=4``, first run: 5 parts passed and 1
failed. ``readback-top`` failed at tt in both modes: the read-back top's own
router found no access point for the input of one of the top's clock
buffers (``clkbuf_18_2__f_clk``, DRT-0073). That buffer stood flush against
the block's east edge (x = 2,725.5 um, the block's right edge), where the
abstract blocks every metal. The same error had stopped the soft views of
release 1.2 (r16) at tt; it was not investigated then.

``scripts/readback_top.tcl`` now keeps a 5 um halo round the block that no
cell of the top may take (a placement blockage on each side). The second
run passed all six parts in 72 s:

::

    ABSTRACT PASS: 2665.7 x 1438.88 um, 219 signal pins on their edges in order, 104 supply pins
                   at the feed points, met1 met2 met3 met4 met5 blocked
    GDS PASS: top rpr 2665.70 x 1438.88 um, 221 pins in 323 shapes labelled and drawn on datatypes 16 and 20
    read-back top, func at ss_100C_1v60: PASS   (and the five other mode and corner pairs)
    netlist, bench run workload: PASS   (and the eleven other runs)
    netlist with supplies, bench run registers: PASS
    6 passed, 0 failed

The read-back top's slacks at the block's pins with its own tree built, in
``func``, are in ``doc/integration.rst``. The soft revision's views were not
built again: its layout is r17's to the byte, and its views of r17 passed
all six parts before the halo was added; they were not read back with it.
