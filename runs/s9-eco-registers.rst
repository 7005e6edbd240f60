s9: resized registers held near their place, and leaf rounds taken back
=======================================================================

Release run r21 left the soft revision with five register clock pins of one
leaf at 309 ps of slew at tt, against sign-off's 150. The ECO's repair had
made two registers of that leaf stronger (``u_regather.next_hold[0][13]``
and ``[0][4]``, ``sdfxtp_2`` to ``sdfxtp_4``), and the legalizer found room
for the larger cells only 554 and 785 um along the south channel, so the
leaf's wire grew to 962 um. The clock slew step judges clock nets against
the data limit at ss and did not see it. Comparing r21's detailed-route and
ECO DEFs, the base's 299 resized cells moved 49.5 um at most, while the soft
revision's 753 included five moves over 50 um (788, 554, 176, 64 and 59 um).

Every trial below ran the ECO and final stage again from r21's databases of
stage 10 (``make layout-final`` at 4 threads, each into a folder of its own),
then sign-off in part (``--only electrical,clocks,slack``) and ``make skew``.

Fixes
-----

A register that a repair resized now goes back to its old cell, place and
orientation when the legalizer moves it more than ``eco::resize_reach``
(50 um), and stays locked while the rest is legalized again. Its nets are
routed again in full, since the incremental global route took their wires
off when the pins moved. Only cells with an input on a clock net are held,
and balancing's own delay cells are left to balancing.

The same trials showed that the leaf rounds do not converge on their own.
In r21's soft ECO, round 4 swapped a late leaf's delay cell for a
``clkbuf_1``, which came out 0.23 ns later instead of earlier, and round 5
then padded every other leaf toward it::

    ECO round 3: clk leaves from 4.395 to 4.705 ns
    Trim: 0 late leaves lose a delay cell, 1 have one swapped; target 4.705 ns
    ECO round 4: clk leaves from 4.395 to 4.937 ns
    ECO round 5: clk leaves from 4.471 to 4.956 ns

Each leaf round now runs as a trial of the place-and-route tool. A round
that widens the leaves' spread by more than the balancing tolerance
(0.03 ns) is taken back. After a round that trimmed, the rounds go on without
trimming, toward the latest leaf, and after any other they end. The tree
rounds already had this rule.

Trials
------

=====  ====================================================  ==========================================
trial  ECO                                                    result
=====  ====================================================  ==========================================
t1a    every resized cell held to 50 um; orientation taken   stage stopped: 12 met1 shorts at the four
       after the repair                                      cells taken back, which stood in their
                                                             rows' opposite orientation
t1b    every resized cell held, orientation from before      clock slew passes; electrical fails on
       the repair                                            ``load_slew27227`` at 0.760 ns (a slew
                                                             driver kept from a 76 um move)
t3     t1b, and the leaf round that widens taken back        stopped by hand after its leaf rounds
                                                             (round 4 taken back), for t4
t4     registers only; the rounds end after a take-back      electrical and slack pass, clocks pass but
                                                             for the pending row; skew 314 ps at ss
t5     t4, and the rounds go on without trimming             as t4, skew 313 ps at ss
=====  ====================================================  ==========================================

Trial t1a's four shorts lay exactly on the cells taken back. The
orientation recorded for them had been read after the repair, which had
already changed it, so they went back flipped. The ECO now
records each cell's orientation with its cell and place before every edit.

==========================================  ==============  ==============  ==============
soft revision, from r21's stage 10          r21             t4              t5
==========================================  ==============  ==============  ==============
sign-off setup at ss                        +0.480 ns       +0.240 ns       +0.250 ns
sign-off hold (worst corner, ff)            +0.079 ns       +0.087 ns       +0.087 ns
clock slew, worst at tt                     309 ps (fail)   within 150 ps   within 150 ps
electrical (slew, capacitance, fanout)      pass            pass            pass
``make skew``, ss / tt / ff                 397 / 247 /     314 / 224 /     313 / 217 /
                                            166 ps          149 ps          145 ps
mean insertion delay at ss                  4.681 ns        4.515 ns        4.516 ns
registers taken back                        --              1               1
slew misses after the ECO (flow)            2               0               0
==========================================  ==============  ==============  ==============

In t4 and t5 the ECO's repair made a different choice once the leaves
stopped at round 4, and only one register was taken back
(``u_corr.pair_sum_second[7][1]``, 58.8 um). Round 5 of t5 inserted no
delay cell: the earliest leaves sit 0.31 ns under the latest, and the
finest delay cell (``clkbuf_1``, 0.24 ns) counts 1.3 times its delay while
balancing, which no leaf's gap fits. Setup at ss fell by 0.23 ns. The worst
path now runs from ``u_line_timing.stripe_sol_q`` to
``prev_wr_valid``, launched from a west-zone leaf that balancing padded
with a ``clkbuf_1`` to 4.943 ns.

The base's ECO has no register that moves more than 50 um and no leaf
round that widens, so with the final code (t5) its ECO, final and merged
DEFs are r21's to the byte, as they were in t1b and t3.

Left open
---------

The soft skew stays over the plan's 300 ps at ss by 13 ps, and its row in
``signoff/pending`` carries t5's figures. A finer padding step than one
delay cell, or trimming that does not swap in a weaker cell, was not tried.
