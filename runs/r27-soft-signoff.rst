r27: the soft revision's slew misses and clock tree
===================================================

Run r27 took the soft revision of the mended RTL (run r26's netlists) from
floorplan to GDS again in the working checkout, at 4 threads, and ran its
sign-off with ``--record``. Commit ec32878 holds the scripts of every stage.
The base was rebuilt with the same scripts: its final DEF is r26's to the
byte (sha256 a898628d...), so its sign-off of r26 stands for it.

The slew repair and the reset bypass
------------------------------------

r26's soft ECO took back its first slew repair round because functional
setup fell from +0.047 to -0.212 ns. A copy of that round run step by step
on r26's stage 11 (outside the tree) read the paths: the detour buffers
changed nothing, and ``repair_design`` put one buffer on the chain from
``rst_n`` through the core reset synchronizer's test-mode bypass to
``u_line_timing.prev_wr_valid``, 48 cells and 12.4 ns long, which the
flow's constraints bound by one ``clk`` period. That one path went from
+0.042 to -0.217 ns; every register path stayed at +0.09 ns or more.
Sign-off's functional mode holds ``test_mode`` low, so the path does not
exist there, and its shift mode gives it 40 ns (+27.7 ns in r26).

The flow's functional slack (``flow/load.tcl``) now leaves out the raw
resets' paths but for those to their synchronizers' own registers
(``layout::reset_pins``, ``layout::reset_synchronizers``). It is only read,
never set, so both revisions' stages 1 to 10 and the base's final DEF came
out to the byte as before. With it the soft ECO kept its repair rounds: 53
pins over the ECO's 0.45 ns fell to 6, at +0.109 ns functional setup, and
sign-off of that layout (commit df17cc0, without ``--record``) ended
``SIGNOFF OPEN`` with only the size goal open (30 passed, ``electrical``
among them; setup +0.104 ns at ss, hold +0.090 ns). Its ``make skew`` read
447 / 252 / 153 ps at ss / tt / ff.

The soft clock tree
-------------------

The leaves behind the block table's vector gates were the latest 100 (up
to 4.893 ns at ss; every other leaf at 4.744 ns or less): each gate sat
150 to 250 um south of its registers and drove 300 to 370 um of wire, at
0.40 to 0.46 ns of slew, to the one buffer that the tree builder had put
amid its leaves. The leaf rounds of the ECO could not pad the early
leaves: in the crowded west zone a round's delay cells were legalized far
from their leaves (171 taken out for moves over 50 um in one ECO) or found
no place, and those legalized nearby gave their leaves up to nearly twice the
table's delay, so each round that padded widened the spread and was taken
back.

Trials, each in a copy of the flow outside the tree:

=====  =============  ===========================================  =====================
trial  from           change                                       ``clk`` leaves at ss
=====  =============  ===========================================  =====================
t3     r26, stage 10  the ECO's leaf rounds go on after a round    4.444 - 4.878 ns (one
                      that widened, with each leaf's measured      of five rounds kept)
                      factor over the table's delay
t4     r26, stage 10  the ECO moves each gate's buffer beside its  104 buffers legalized
                      gate                                         over 12 rows away
t5     r26, stage 10  t4, a buffer legalized over 50 um from its   3 of 94 moved
                      gate going back
cts    netlist        the tree stage puts each gate's buffer       4.136 - 4.650 ns
                      beside its gate
e1     netlist        the repair after the tree keeps 0.3 ns of    4.457 - 4.957 ns,
                      setup in hand, not 0.6                       -0.117 ns at the end
e2     netlist        both, the cts trial and e1                   4.228 - 4.583 ns
t7     e2, stage 10   eight leaf rounds with the leaf factors,     4.170 - 4.674 ns
                      and delay cells kept up to 100 um away
t8     e2, stage 10   eight leaf rounds with the leaf factors      4.240 - 4.583 ns
=====  =============  ===========================================  =====================

e2 was taken (commit 0db33aa: ``cts::gate_roots`` and
``repair::setup_margin_placed`` 0.3 for the soft revision only). Its
placed timing read +0.404 ns where r26's read -0.103 ns, its global route
+0.388 ns with 2,069 gcell edges over (r26: -0.148 ns, 2,073), and its
``make skew`` 352 / 240 / 173 ps at ss / tt / ff. t8's eight rounds gained
12 ps more of leaf spread for three more rounds of cells and were not
taken; the leaf factors are not in the tree.

The slew repair's last misses
-----------------------------

On the layout of commit 0db33aa the ECO's third repair round met 3 pins
over 0.45 ns and left 16, and it was kept, since only setup judged a
round. Sign-off found 6 pins over 0.5 ns at ss, the worst 0.923 ns on
``u_select._07601_/Y``. A round that leaves more slew misses than it found
now ends the rounds and is taken back (commit 7c03062). Sign-off of that
layout, stopped after its electrical check, still found 4 pins over 0.5 ns
at ss: a selector weight flop (``sdfxtp_1``) drove 216 um of wire to the
buffer ahead of its load at 0.74 ns, since its upsizing would have been
legalized 217 um away and was taken back, and a ``clkbuf_1`` drove 110 um
to an output port's buffer at 0.512 ns.

The nets still over the ECO's limit after the rounds now get a buffer at
the far point of their wire where it runs 100 um or more
(``eco::split_length``, the soft revision only), a step taken back if it
leaves as many misses or loses setup (commit 1a5610f). On the soft layout
it split 2 nets and left no pin over 0.45 ns, at +0.563 ns functional
setup (the flow's, at ss). The output port buffers that the ECO makes
stronger afterwards load the cells ahead of them more, and the same step
runs again after them (commit ec32878): it split the ``clkbuf_1`` net
above, and the ECO ended with no pin over 0.45 ns.

Soft sign-off
-------------

``signoff run signoff/rpr_soft.toml -j 5 --out build/signoff-soft --record``
on the layout of commit ec32878 ended ``SIGNOFF OPEN rpr_soft (not signed
off): 29 passed; open: goals; not applicable: rebuilt, levels, faults,
record``::

    figures: synth_cells=32779 cell_area_um2=5.6084e+05 power_mw=194.05
    setup_slack_ns=0.61339 hold_slack_ns=0.089911 latency_spread_cycles=0
    slack setup/func/ss_100C_1v60 | 0.61339 ns (at least 0),
        u_select.table_replaced to u_regather.vector_store[0][16]
    slack hold/func/ff_n40C_1v95 | 0.089911 ns (at least 0)
    electrical slew/func/ss_100C_1v60 | 0 pins over; worst
        u_vote.u_vote_ram.u_macro/addr0[6] 0.4663 ns (at most 0.5)
    clocks slew/func/tt_025C_1v80 | 103.21 ps (at most 150)
    clocks port_skew/func/ss_100C_1v60/clk | 0.10706 ns (at most 0.5)
    mutants all | 28 of 30 caught (2 others proved equivalent)
    mutants control | 18 of 20 caught (2 others proved equivalent, 1 set aside)
    goals synth_cells fail | 32779 (at most 29003), pending

Setup is +3.593 ns at tt and +4.582 ns at ff, hold +0.184 ns at tt and
+0.415 ns at ss, and scan shift +17.780 ns at ss. Sign-off's clock skew
was 363 ps with a mean latency of 4.530 ns at ss; IR drop 0.52% (9.45 mV);
power 194.0 mW, 144.3 mW of it the macros; coverage 99.85% of lines and
99.59% of branches. The open item is the size goal's row of
``signoff/pending``, as before.

The soft revision's hand-off views were built from this layout and read
back in the same checkout (``make handoff`` and ``make handoff-readback``
with the soft layout, its bench files and ``signoff/rpr_soft.toml``, as in
``runs/h2-handoff-soft.rst``): 6 of 6 parts passed.

Own checks
----------

``make soft-checks THREADS=4`` on the same layout: scan shift through all 8
chains and its two planted faults, the reset checks and their fault, the
known misses (none listed), the bench at ``LAGS`` 32, the reset probes, the
macros and supply grid against the base's, and the pair check with its
planted fault passed. Two failed:

* ``make skew``: 349 / 238 / 171 ps at ss / tt / ff, over the plan's
  300 ps at ss; port registers within 0.114 ns of the mean. The earliest
  sink is a register behind a decision gate of the selector's bank 0
  (``g_entry[6].step[3]``, 4.228 ns), the latest a stripe macro's clock
  pin (4.577 ns) and a register behind a vector gate of bank 1 (4.572 ns).
* the floorplan check: the west zone placed at 70.0% of 0.524 mm2 against
  the soft revision's cap of 69%. The placement of stage 5 is as in r26,
  since nothing before the tree changed.

Review
------

Commit 89e5f92 finds clock gates in the tree stage by their ``GCLK`` pin,
as ``flow/trunk.tcl`` does, in place of a setting of cell names, and lets
the ECO's splitting step read no slews where it is off. ``make
layout-final`` and ``make soft-layout`` with it in the working checkout
gave both final DEFs of this run to the byte (base a898628d..., soft
d0394d6e...).

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 76211e9 outside the working
checkout, with an empty ``HOME`` and 4 threads, passed 12 of 12 steps in
56 min, the equivalence of the placed base netlist among them
(``EQUIVALENT``).
The same in a clean clone of commit 51071cc, after the review, passed 12
of 12 steps in 56 min.
