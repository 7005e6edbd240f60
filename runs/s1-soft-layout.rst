s1: first layout of the soft revision
======================================

Stage reached: GDS, by ``make soft-layout THREADS=4 LAYOUT_THREADS=4
DETAIL_THREADS=4`` at commit 5b1b6ef, into ``build/layout-soft``. The
netlist is the soft synthesis of the same commit (30,697 cells against the
base's 26,313). The floorplan is taken from the base's stage 1 database
(``build/layout/1_floorplan.odb``, built on the same settings), and stages 2
to 12 ran as for the base.

What the soft layout shares with the base was compared in the DEFs of the two
folders: the pins section, the die and the rows are the same, the 15,302 taps
and end caps stand in the same places, and the 47,924 wire and via lines of
the supply grid are identical.

Regions
-------

The base's west-zone regions at 50% did not fit: the selector's region
would have reached 1,556 um against the 1,402 um that the zone has. The
three units need 58% of the zone, so the soft revision fills its regions to
59%.

Global route then left far more overflow than the base. We counted it by
zone with ``runs/congestion_zones.py`` on the congestion report of stage 9
after repair. Most of it sat over the macros of the third column and in the
20 um gap beside them. Two kinds of nets crossed the stripe row there: the
blend logic, which has no names to match and had been placed in the write
channel, across the macros from its registers, and the 200 outputs of the
decision store, which also sat in the write channel. The output assembly
region therefore also takes the store and the logic ahead of the blend and
``out_pixel`` registers (693 cells), and its density was then varied:

================================================  ===================
output assembly of the soft layout                edges over, stage 9
================================================  ===================
base patterns and the blend registers, 40%        6,561
the same at 60%                                   10,330
with the logic ahead of the blend registers, 40%  5,684
and the decision store, 40%                       4,923
the same at 60%                                   6,630
the same at 30%                                   2,804
the same at 25%, over the whole read channel      1,965
base layout, same machine and thread count        1,405
================================================  ===================

Three more faults showed on the way to the GDS:

* At 25% the router closed the 1,965 edges with no violation, but the ECO
  stopped. Its leaf balancing put two ``clkbuf_16`` delay cells beside the
  clock leaf of ``prev_ram1``, and the read capture strip there, filled to
  50%, had no room for them (``DPL-0036`` on ``clock_delay_34628981`` and
  ``clock_delay_34828983``). The soft capture strips are filled to 35%
  (11 um deep in place of 8 um).
* With the deeper strips the output assembly came out longer than the read
  channel and reached into the correlation region. Sign-off's placement
  check failed on 13 cells that both regions claimed (``DPL-0008``). The
  region now stops at column 0, 29% full.
* The next run stopped before detailed routing at -1.69 ns. The path ran
  from ``contrast_fourth`` to ``runner_sum`` in the correlation array, some
  fifty cells deep, because the runner-up sum took the least of six values
  in a chain. The RTL now takes it in a tree of three comparisons (commit
  8861788). It had met at placement by 0.6 ns, so the wires of the crowded
  west zone took 2.3 ns.

Result
------

==============================  ================  ==================
figure                          base              soft
==============================  ================  ==================
cells, synthesis                26,313            30,697
global route, edges over        1,405             1,770
router violations, after ECO    0                 0
antenna nets, after ECO         0                 0
setup, slow, routed (stage 10)  +0.882 ns         +0.578 ns
setup, slow, final              +0.870 ns         +0.450 ns
hold, fast, final               +0.098 ns         +0.093 ns
clock leaves, slow, final       5.706 to 6.196    4.727 to 5.183 ns
placed utilization of the rows  46.8%             53.0%
west zone, placed               55.8%             65.0%
==============================  ================  ==================

Setup is the flow's figure without the paths from the test pins, which
sign-off holds constant (with them the soft layout has +0.132 ns). The base
column comes from ``make layout-final MOST_OVERFLOW=1500`` in
``build/layout`` with the flow of commit 5ff466f, whose base stages are those
of 5b1b6ef, run to give the soft sign-off configuration its ``[frozen]``
start. At that commit the base's detailed route still refused more than 400
edges. The base's 1,405 equal those of r09, whose scratch route led the base
to allow 2,000, and the soft detailed route of this run took its own limit
of 2,500 (``MOST_OVERFLOW``), since dropped.

The soft layout's overflow by zone at stage 9::

    write channel                  560 edges    1095 tracks over
    read channel                   473 edges    1743 tracks over
    north edge channel             208 edges     712 tracks over
    column gaps and east zone      202 edges     729 tracks over
    over macros                    169 edges     220 tracks over
    west zone                      158 edges     371 tracks over

The soft detailed route closed with 0 violations. Both ECOs overshoot in their second
balancing round: the soft one took the slow-corner leaves from 4.358 to
4.934 ns to 4.566 to 5.042 ns and then to 4.727 to 5.183 ns, and the base's
went from 5.573 to 5.883 ns to 5.706 to 6.196 ns.

Open
----

* The leaf spread at the slow corner is 0.46 ns in the soft layout and
  0.49 ns in the base, against the plan's 300 ps.
* The floorplan check fails on the soft placement: 53.0% of the rows against
  43% to 47%, and the west zone at 65.0% against 58%. The check reads the
  base's region settings, not the soft revision's.
