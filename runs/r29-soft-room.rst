r29: the soft revision's west zone, trials outside the tree
===========================================================

Run r29 kept the RTL and scripts of the base as signed off in run r28 and
tried to lay out the soft revision of the stripe-slot RTL, whose west zone
did not route in r28. Every trial ran in the working checkout at 4 threads
(8 in detailed routing) from the base's floorplan, with a copy of the flow
outside the tree; none reached a final layout, so nothing of it is in the
build.

RTL of commit ef65c6e: comments only. Synthesis of both revisions gave
netlists byte-identical to those of commit 5f1289f (base sha256
da1655ad...), and ``make layout-final`` with the scripts of that commit
rebuilt the base's final DEF of r28 to the byte (sha256 cdc67b0f...), so
r28's ``SIGNOFF PASS`` stands for the base.

What fills the soft zone
------------------------

The floorplan check reads the soft placement of r28 at 79.4% of the west
zone against the base's 71.8%. Two causes were found:

* Timing-driven global placement left 13,586 buffers in the soft netlist
  (12,184 in the base), and the zone held 31,720 um2 of buffers at placement
  (26,140 in the base).
* The soft output region covers the whole read channel, and the placer and
  legalizer keep every cell outside a region's group out of it (counted on
  the placements: only the group and the taps stand inside each region). The
  regather's line queue, the reference address path and the line timing's
  frame copies, which stand at the read channel's west end in the base, go
  to the write channel and the column gap west of column 0 instead; global
  route over-filled the gap's north end and the prev macro's corner there.

Trials
------

Edges are gcell edges over capacity after the repair on the global routes;
setup is the flow's functional figure at ss at that stage.

=====  ==============================================  ======  =======  ==========================================
trial  change (regions vote / corr / selector)         edges   setup    result
=====  ==============================================  ======  =======  ==========================================
w1     regions up to column 0's halo, 70 / 70 / 70     20,000  -2.901   routes over the macros; dropped
o450   output region from 450 um east of column 0      7,460   -0.447   queue back in the read channel, gap
                                                                        between columns 1 and 2 over-filled
o700   the same from 700 um                            10,376  -3.568   worse
td0    placement not timing driven, 73 / 73 / 73       2,904   -0.026   zone 73.8%; detailed routing stalled at
                                                                        638 violations after 25 minutes
td1    td0 with 75 / 75 / 75                           3,253   -3.505   worse at the gap's north end
td2    td0 with the queue and address registers and    --      -7.985   after repair; dropped
       their cones in the output region
td3    the same without the cones                      20,000  -13.82   dropped
td4    timing driven, its buffers not kept             6,795   -2.246   worse
tm145  td0, output region from 145 um east of column   4,214   -1.963   worse
       0
tm450  td0, output region from 450 um                  5,678   -0.054   worse
sp0    td0 with the decisions in parity banks (RTL of  --      -0.531   legalizing after repair failed
       6f2d8dc for the soft revision only), 73 / 73 /
       73
sp1    sp0 with 72 / 66 / 70                           5,388   +0.031   the selector region over-filled
sp2    sp0 with 72 / 66 / 73                           2,841   +0.181   --
sp3    sp0 with 73 / 68 / 73                           1,129   +0.129   detailed route 0 violations; the ECO
                                                                        failed (below)
sp4    sp0 with 73 / 68 / 70                           2,199   -0.163   ECO failed: a region 6,421 sites short
sp5    sp0 with 73 / 70 / 70                           1,752   -0.004   ECO failed as sp3
sp6    sp5 with repair's slew margin at 20%            2,073   -0.024   ECO failed as sp3
sp7    sp3 with the same margin                        919     +0.043   ECO failed as sp3
=====  ==============================================  ======  =======  ==========================================

The soft bench passed 16 of 16 with the parity-bank decisions
(``signoff run signoff/rpr_soft.toml --only lock,design,bench``).

Where the ECO fails
-------------------

In sp3 the routed layout read -0.211 ns of setup and 1,749 pins over the
ECO's 0.45 ns slew limit (589 over the constraints' 0.5 ns, among them the
``out_vector`` ports before the ECO strengthens their buffers, repair's
remapped cells and the selector's table nets); the base of r28 had 29. The
ECO's leaf round widened the spread and was taken back. Strengthening the
SRAM input drivers moved neighbours up to 573 um, and 98 of 144 went back.
The first repair round buffered 417 nets, took setup to -5.197 ns on the
selector's upper-neighbour read (``pair_up_x``), and was taken back; the
next step's buffer found no legal place, and the ECO stopped with
DPL-0036. sp4 to sp7 ended in the same way or with a region short of sites.
So with the decisions in parity banks the soft layout routes, and what is
missing is room for the ECO's cells in the selector region and beside the
SRAM inputs.

Not adopted
-----------

None of these changes went into the tree: the soft revision keeps its RTL
with three full banks, its settings of r28 and no layout. The parity-bank
RTL for the soft revision alone, the placement without timing drive and the
regions of sp3 are the most promising start for the next attempt, with the
ECO's room as the open question. A change to the ECO's splitting step (no
buffer in front of a held clock gate, the error of r28's trial) was written
but not run on a layout that reached that step, and is not in the tree.
