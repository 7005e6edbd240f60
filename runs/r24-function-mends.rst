r24 and r25: both revisions with the function mends
=====================================================

The function mends change the RTL of both revisions. Each line of a block
row reads its own row's bank of the block table, and a block without a
decision leaves with its own vector. The incoming vector is taken only with
``stripe_valid``. The correlation runs a line through its look-ahead before
it takes the next one, and a line cut within the launch delay keeps its slot.
The stripe slots lose no line without ``OVERRUN``, and rows count to 12
bits. The register port's read copy and write enable no longer see a
reset's assertion out of order. The soft revision also stops softening the
overlap blocks' upper sides. Both benches pass every run, and the reset
probes pass.

The block table's second bank took the selector from 60,000 to 90,000 um2
in the base and from 70,000 to 122,000 um2 in the soft revision. Synthesis
gives 29,640 cells (base) and 32,779 (soft), against 26,303 and 29,048
before.

r24: the outline sized from the area
------------------------------------

Run r24 laid out both revisions in the working checkout at commit 9221727
and ran sign-off on them side by side (``signoff run``, 6 threads each, with
``--record``). The floorplan still sized the core width from the cell area,
which had held the outline frozen only because the netlist had not grown.
The larger netlist grew the die to 2,677.66 x 1,438.88 um, 3,852,800 um2,
and sign-off failed the specification's limit of 3,850,000 um2 on both
revisions.

=================================  ==================  ==================
r24 (area-sized outline)           base                soft
=================================  ==================  ==================
west-zone regions, placed zone     56%, 62.1%          61%, 68.6%
global route after repair, over    1,462               3,125
detailed route                     36 s, 0 left        750 s, 0 left
setup at ss (sign-off)             +0.685 ns           +0.328 ns
hold (sign-off)                    +0.088 ns           +0.089 ns
``make skew`` at ss                298 ps              not run
sign-off                           FAIL: die area,     FAIL: die area,
                                   clock slew,         clock slew,
                                   signal slew         signal slew, size
=================================  ==================  ==================

The base's signal-slew miss was one net (``net17494``, 2.51 ns at ss) that
the router took from the write channel down to the south edge, west along
it to the gap between columns 0 and 1 and back up and east along the read
channel. Its clock-slew miss was one register of the register bank at
295 ps at tt. The soft revision missed signal slew on 11 clock pins by up to
0.05 ns and clock slew on 7 pins by 4 ps. The soft revision's 3,125 edges
over passed the flow's limit of 2,000 for starting the detailed route; with
the limit raised the router closed them with no violation, so the limit is
now 3,500.

Trials before r24 on the first merged RTL: the base's ECO left 344 ps of
skew at ss, and letting it keep delay cells up to 100 um from their leaf
made that 387 ps, so that was taken back. The soft revision with the
correlation region at 68% and the selector at 55% left 3,795 edges over at
placement against 3,143, so that was not taken either.

r25: the frozen outline
-----------------------

The floorplan now takes the frozen core width from the settings (die
2,665.70 x 1,438.88 um). The west zone is 12 um narrower than in r24, and
the regions fill to 58% (base) and 63% (soft).

* Base: placed at 44.9% of the core less the macros, west zone 63.8%.
  After the ECO setup is +0.427 ns at ss and hold +0.102 ns at ff by the
  flow's own timing, with no router or antenna violation. ``make skew``
  reads 429 ps at ss, over the plan's 300 ps (280 ps at tt, 185 ps at ff).
  ``signoff run signoff/rpr.toml -j 10`` passed every check of the design
  and failed ``record`` alone, whose figures are r23's::

    fail cell_area_um2: 4.9965e+05, recorded as 4.4886e+05 (within 8.98e+03)
    fail setup_slack_ns: 0.55541, recorded as 1.1882 (within 0.242)
    fail synth_cells: 29640, recorded as 26303 (within 526)
    SIGNOFF FAIL rpr (not signed off): ... failed: record

  Its figures: setup +0.555 ns, hold +0.094 ns, power 191.7 mW, die
  3,835,622 um2, clock skew 461 ps, port skew 171 ps.
* Soft: placed with the west zone at 63% regions, 3,182 edges over at
  placement. The detailed route closed, but the ECO stopped when the
  legalizer found no room for the balancing's delay cells
  (``DPL-0036``, 300 um2 of cells without a place). The soft revision's
  layout in the frozen outline is open.

What this leaves open: the soft revision does not fit the frozen outline
with the mends at the densities that its tree and ECO need, and the base's
skew at ss is over the plan's target. Both come from the 30,000 to 50,000
um2 that the second table bank adds to the west zone.
