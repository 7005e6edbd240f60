s4: the clock trunk by script, tried and left off
=================================================

Trials of the plan's clock trunk on the base revision between r17 and r18,
with one on the soft revision. The trunk is ``flow/trunk.tcl``, sourced by
the clock-tree stage when ``cts::trunk`` is 1: a root buffer at the ``clk``
pin on the south channel, a hub at each channel crossing of the pin's column
gap (x = 1,242.7 um; channels at y = 22.1, 476.1, 952.2 and 1,415.0 um), a
branch beside each hub, arm repeaters every 800 um along each channel, one
tap for the sinks of each 350 um of channel, the west zone gathered into
taps of at most 128 registers under a small tree fed by repeaters along the
south channel, and the two large clock gates (the correlation array's 2,002
registers and the vote record's 256) moved to their registers with taps of
their own. The tree builder works below the 60 tap nets only
(``-clk_nets``), the taps are balanced at placement and then the leaves, and
the ECO balances on the extracted wires. Every figure below is the flow's
own at ss: the mean sink latency of each leaf net or tap, or ``make skew``
where it says so. Only t0 went through sign-off, in part.

The commits are f434ce5 and 37af2c6 (trunk and ECO tap rounds), 99888dd (a
buffer at each SRAM clock pin, balancing that measures each cell by its
effect, trimming of late leaves, a failed legalizing round taken back) and
c2d11f8 (pin buffers in the nearest channel, taps padded with ``clkbuf_4``).
5ffa4b2 turns the trunk off, and run r18 signs off both revisions with the
builder's tree, as r17 did. 28a091a takes the ECO's tap rounds out again,
which t6 to t14 ran at 0, and merges the taps' balancing loop into the
leaves'; t12's settings on it ran through the ECO in a trial folder.

Trials
------

t0 is the scripts before the SRAM pin buffers and the ECO's tap rounds, in a
form that was not committed, on r17's placement; its sign-off in part
(``--only electrical,clocks,slack``) passed slack (+0.895 ns at ss, hold
+0.093 ns) and failed clocks (330 pins up to 313 ps of slew at tt, behind the
leaf of stripe SRAM 2, which the builder had left with 36 loads and no tree)
and electrical (the SRAM clock pins at 0.636 ns of slew at ss, driven from
the leaf among the flops). Its ``make skew`` read 299 / 230 / 161 ps at ss /
tt / ff, mean 4.459 ns at ss, with the port registers within 0.135 ns of the
mean.

Each trial after t1 took the placement of t3 or the stages of the trial it
names and ran the rest with ``make layout-final`` into a folder of its own,
or the ECO stage alone on a copy of a routed database. The settings that
the trunk trials used and that differ from the committed ones: ``cts::trunk``
1, ``cts::measure_effect`` 1 (from t2), ``eco::delay_cell_reach`` 50 um (from
t2) and ``eco::balance_rounds`` 5 (from t8). Up to t9 the taps were padded
with the leaves' delay cells in 8 rounds, and up to t5 the ECO ran 3 tap
rounds. The committed scripts are t12's; t13's and t14's changes, t6's and
t9's balancing at global route and t11's offsets were taken out again.

===  =============================================  ===============  ===============  ==========================================
#    change                                         leaves routed    after the ECO    outcome
===  =============================================  ===============  ===============  ==========================================
t0   the scripts without SRAM pin buffers or tap    --               4.344 - 4.643    ``make skew`` 299 / 230 / 161 ps; sign-off
     rounds                                                           (sinks)          failed clocks and electrical, see above
t1   ``make signoff`` from a clean checkout of      4.071 - 4.629    --               base: a tap round's delay cell was
     37af2c6, both revisions                                                          legalized 152 um away and made its tap
                                                                                      0.92 ns late; the leaf round then asked
                                                                                      for 11,646 um2 of cells (DPL-0036)
t1   the same, soft                                 4.220 - 4.783    4.576 - 4.990    overflow 1,950 edges (813 in r17); repair
                                                                                      left setup at -1.784 ns; stopped
t2   t1's routed base: far delay cells out, cells   4.071 - 4.629    4.420 - 4.775    ``make skew`` on the ECO's database: 363 /
     measured by their effect                                                         307 / 209 ps at ss / tt / ff; registers
                                                                                      271 ps, the SRAM clock pins the latest
t3   the whole base layout with t2's changes        4.103 - 5.095    --               one tap of the south channel 0.645 ns
                                                                                      later than placed
t4   a buffer at each SRAM clock pin                4.086 - 4.644    4.465 - 6.706    a leaf round made one leaf 2 ns late;
                                                                                      hold -0.756 ns until repaired
t5   t4's routed base: trimming, tap rounds         4.086 - 4.644    4.535 - 5.291    tap rounds pushed the latest tap to 5.038;
                                                                                      a leaf round found no room, taken back
t6   t4's tree: taps and leaves balanced again on   --               --               taps 4.099 - 4.646 at global route to
     the global routes                                                                4.445 - 4.721; the leaves took 969 cells
                                                                                      and setup fell to -7.8 ns; stopped
t7   t4's routed base: leaf rounds only             4.086 - 4.644    4.416 - 4.785    three rounds, each later than the last
t8   t7 with late leaves trimmed or swapped, five   4.086 - 4.644    4.556 - 5.006    the latest leaf rose to 5.074 ns by round 4
     rounds
t9   t4's tree, its taps alone balanced again on    4.209 - 4.863    4.526 - 4.970    the routed spread grew
     the global routes
t10  taps padded with ``clkbuf_4`` instead of       3.964 - 4.605    4.346 - 4.605    ``make skew`` on the final layout: 671 / 421
     delay cells                                                                      / 276 ps; the ECO's repair buffered a
                                                                                      macro leaf's net after balancing
t11  t10 with each tap's routed offset from t4      4.227 - 4.824    --               no better; stopped
     added at placement
t12  t10 with the SRAM pin buffers in the nearest   3.988 - 4.579    4.268 - 4.586    ``make skew`` on the final layout: 701 / 459
     channel                                                                          / 296 ps; mean 4.430 ns at ss
t13  t12 with each SRAM pin buffer hung from its    4.210 - 4.760    4.414 - 4.778    the third leaf round found no room and was
     arm as a sink of its own                                                         taken back; ``make skew`` on the final
                                                                                      layout: 923 / 494 / 337 ps
t14  t12 with the early taps padded first at the    4.052 - 4.575    4.355 - 4.859    round 2 reached 4.280 - 4.603, then the
     highest trunk node above them (36 cells                                          rounds widened it again; ``make skew`` on
     raised the earliest tap from 2.07 to 3.18 ns)                                    the final layout: 578 / 376 / 240 ps
===  =============================================  ===============  ===============  ==========================================

The soft revision with the trunk (t4's code, a layout of its own from the
soft netlist) reached 1,028 edges over at global route, left its leaves at
4.589 to 5.121 ns after the ECO, and its third repair round left setup at
-1.051 ns at ss.

What was read
-------------

In t1's base, the taps moved by routing against their placement estimates
by region: the 112 taps of the west zone came out 0.122 ns earlier on the
mean (standard deviation 0.055 ns), the 13 of the read channel 0.125 ns
later, the others within 0.05 ns. In t3 and t10, each tap's move was split
into the part up to its chain of padding cells (the trunk), the chain, and
the builder's tree below the tap:

==========================  ==============  ==============  ==============
standard deviation, range   trunk           padding chain   below the tap
==========================  ==============  ==============  ==============
t3, delay cells             0.085 ns,       0.039 ns,       0.043 ns,
                            -0.189 to       -0.001 to       +0.002 to
                            +0.108          +0.463          +0.158
t10, ``clkbuf_4``           0.079 ns,       0.018 ns,       0.050 ns,
                            -0.179 to       -0.017 to       +0.001 to
                            +0.099          +0.129          +0.186
==========================  ==============  ==============  ==============

The chains pad the early taps by up to 2.2 ns, and grew by 3.9% of their
padding routed with delay cells, 2.3% with ``clkbuf_4``. The worst chain
(t3, four delay cells spread 35 to 101 um along the crowded south channel)
grew 21%. Along the two chains traced in t3, the root, hub, branch and first
arm nets came out within 0.025 ns, and the read channel's last arm net
(1.16 mm, six taps) 0.08 ns later; the west zone's taps, all behind its feed
and small tree, came out earlier as a group. The raw trunk reached its taps between 1.5 and 3.4 ns: the path
to the correlation gate's taps passes six buffers and the gate before the
tap, each stage 0.3 to 0.6 ns at ss, so the channel taps need up to 2.2 ns
of padding.

From t1 on, the ECO's rounds could not take out the routed spread of 0.5 to
0.65 ns. Each round routes the changed nets again, and the incremental
global route also reroutes nets round the congestion, as its log says; in
t8 a round that routed 126 nets again made the latest leaf 0.16 ns later.
Which clock nets moved in such a round was not traced. After balancing,
the ECO's own repair put two buffers on a macro leaf's net in t10 (1.35 mm
of wire from the leaf among its flops to the SRAM pin buffers, one of them
legalized 375 um from its pin), which made that SRAM clock pin 0.89 ns
later. The per-tap routed offsets of t4, counted in at placement in t11,
did not hold: the routed taps spread 0.60 ns, against 0.56 ns in t4.

Against the builder's tree
--------------------------

Latency and skew by ``make skew`` on the final layout of the base revision.

=====================================  ======================  ======================
figure                                 builder's tree (r18)    trunk, t12
=====================================  ======================  ======================
mean insertion delay, ss / tt / ff     5.083 / 2.793 / 1.836   4.430 / 2.447 / 1.608
sink skew, ss / tt / ff                329 / 257 / 172 ps      701 / 459 / 296 ps
latest sinks at ss                     ``next_hold`` regs      stripe SRAM 2's read
                                                               port (1)
port registers from the mean, ss       within 0.158 ns         within 0.142 ns
setup at ss                            +0.599 ns, sign-off     +0.262 ns, the flow's
global route overflow                  1,354 edges             1,550 edges
=====================================  ======================  ======================

(1) the registers and SRAM clock pin of stripe SRAM 2's macro leaf, which
    the ECO's balancing had left by 4.586 ns; what made them later after it
    was not traced (in t10 the same happened at another macro leaf, whose
    net the ECO's repair had buffered).

The trunk lowers the mean insertion delay by about 0.65 ns at ss. Only t0
held 300 ps of skew, and it failed sign-off's clock slew and electrical
checks at an SRAM leaf; no trial after the leaves were mended held it.
``cts::trunk`` is 0 for both revisions; the scripts stay, with the settings
above for another attempt.

What would come next
--------------------

* Balance the trunk by its construction rather than by padding: the arms fed
  from a centre hub with equal depth, and the west zone's small tree and the
  correlation gate's taps flatter, so that no tap needs more than a few
  tenths of a nanosecond.
* Keep the ECO's repair off the clock nets after balancing, or balance once
  more after it, and take back a balancing round that widens the spread
  (t14's second round was its best).
* Give the macro leaves, whose nets reach both SRAM clock pins, their own
  taps on the arms.
