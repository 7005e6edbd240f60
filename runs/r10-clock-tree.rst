r10: the clock tree on the 44% outline
======================================

r09 failed sign-off's clock slew at two of the tree builder's buffers, and its
skew report read 494 ps at ss against the plan's 300. This record follows
the plan's trunk and arms, which was tried and not taken, and the changes to
the builder's tree that closed the slew and most of the skew. Figures are
the flow's own at ss, from the clock-tree stage (leaves as placed) and from
the ECO stage (leaves as routed and extracted), and the skew report's over
all sinks.

Trunk and arms
--------------

``runs/r10-trunk.tcl`` gathered the sinks of ``clk`` into arms (three bands
of the west zone, each channel in two halves, the clock gates of each unit,
and each of the three largest gates alone, upsized to ``sdlclkp_4``), put a
tap at the centre of each arm's sinks, and ran a chain of ``clkbuf_16``
repeaters every 600 um from a root at the ``clk`` pin, north through the gap
between columns 0 and 1 and along the channels. The builder then worked below
the taps only (``-clk_nets``).

Placed, it looked good: the raw leaves spread from 2.09 to 5.01 ns, against
3.75 to 4.54 for the builder's tree, and leaf balancing took them to 4.82 to
5.07 ns. Routed, the leaves spread from 5.02 to 6.08 ns, and the ECO's
balancing made it 5.73 to 6.83 ns with setup at -0.68 ns. Extraction showed
why: the root drove the first repeaters of 18 chains scattered up to 600 um
from the pin (1.0 ns to reach them), and the 18 chains all ran through the
same column gap and the read channel, where the router detoured them (0.7 ns
for the last 600 um of the read channel's east arm). A shared trunk with hubs
at the channel crossings would answer both, but it was not built in this
session.

The builder's tree
------------------

Two changes to the builder's tree closed the clock slew:

* ``-distance_between_buffers 500``, so that no buffer of the tree drives a
  wire longer than 500 um (the level-3 net of r09 ran 1.3 mm).
* The ECO's leaf balancing inserts against each delay cell's delay scaled by
  1.3 in every round, not only the first, because routed delay cells on this
  outline came out slower than their measured twins, and three rounds run
  in place of two.

====================================  ==============  ==============  ==============
figure at ss                          r09             trunk (tried)   r10
====================================  ==============  ==============  ==============
leaves as placed, after balancing     5.15 - 5.39     4.82 - 5.07     --
leaves as routed, after the ECO       5.71 - 6.20     5.73 - 6.83     4.99 - 5.29
sink skew, ss / tt / ff, ps           494 / 331 /     --              see below
                                      231
mean insertion delay, ss, ns          5.82            --              see below
setup / hold after the ECO, ns        +0.87 / +0.10   -0.68 / -0.16   +0.61 / +0.10
====================================  ==============  ==============  ==============

Sign-off of r10
---------------

The whole sign-off of r10 (commit 60ef475, ``build/signoff-r10``) passed 27
checks and failed three: record (the recorded figures were r05's),
electrical and clocks. Setup slack was +0.674 ns at ss, hold +0.086 ns at
ff, sign-off's clock skew 325 ps with a mean latency of 5.25 ns at ss, IR
drop 0.52% and DRC, LVS and antennas clean. Electrical found 152 pins over
the 0.5 ns slew limit at ss, the worst 2.07 ns, on nets that the ECO's last
routing took round the crowded read channel (an 80 um net ran 2.5 mm from
(1,871, 971) um west to column 0, up to the north edge and back). Clocks
found 7 register clock pins at up to 159 ps at tt against 150, on one leaf of
7 flops spread along the next strip's write band, which the leaf balancing
had shrunk to a ``clkbuf_8``.

Two changes followed. The ECO ends with up to two rounds of repair on the
extracted wires (``repair_design`` with a 10% slew margin, then hold and
setup, each routed and extracted again), which took the flow's count of
internal slew misses from 121 to 3. The ports and their held output buffers
are left out of that count, since the constraints' own port loads are not
sign-off's. Only leaves of at most 4 flops may be shrunk.

The next layout with those changes passed sign-off's clocks and slack
(``--only electrical,clocks,slack``), and electrical found the ``out_*``
ports at up to 1.12 ns at ss: the smallest buffer drove up to 260 um to pins
that stand beside a macro, where the 6 um east zone has no rows. Moving the
pins to face the read channel (two tracks apart) left setup at -1.1 ns at
global route, so the pins stayed and the output buffers became ``buf_8``.
That layout then showed 21 internal pins over the limit (up to 3.8 ns), all
on buffers that placement and repair had put inside the 20 um gap between
columns 1 and 2, whose nets the router took round the gap. Four rounds of
repair left 15 as two had, so the gap was widened to 29 um (run r12).
