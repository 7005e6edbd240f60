s5: the clock trunk balanced from the root down, taken for the base
====================================================================

Two trials of the trunk of run s4 (``flow/trunk.tcl``) on the base
revision, from the base's placement of r18 (``5_place``, the same to the
byte), each with ``make layout-final`` into a folder of its own at 4
threads (8 for the detailed router), with the settings that s4's trials
used (``cts::trunk`` 1, ``cts::measure_effect`` 1, ``eco::balance_rounds``
5, ``eco::delay_cell_reach`` 50 um). The second, a2, held 300 ps of skew at
every corner and passed sign-off's electrical, slack and clocks checks, and
its flow is what commits af4cf6f and 17e5f4d put in: the trunk is on for
the base and off for the soft revision. Run r19 then built and signed off
both revisions from a clean checkout (``runs/r19-release.rst``).

What was read first
-------------------

In the last trunk layout of s4 (t12's settings on the scripts of commit
28a091a, through the ECO and final stages), the taps' routed latency was
split, as in s4, into the trunk, the padding in front of the tap and the
tree below it, at the placement estimate and on the extracted wires at ss:

* The trunk's own nets came out within 0.055 ns of their estimates, but
  for the east end of the north channel's arm (0.091 ns early), and
  everything behind the west feed came out early as one group: 0.08 ns at
  the first feed repeater, 0.09 to 0.17 ns at the large clock gates' drive
  buffers and 0.13 to 0.16 ns at the west zone's taps.
* The macro leaves' pin and flop buffers came out 0.1 to 0.2 ns later than
  estimated.
* After the ECO one macro leaf (stripe SRAM 2's) had its sinks 0.4 ns later
  than its balancing left them: two buffers of the ECO's repair
  (``wire*`` cells) stood on the leaf's output net between the leaf and its
  loads. The repair ran after the balancing and buffered the clock net;
  the nets that the trunk's scripts and the balancing make are not typed as
  clock nets in the database, so nothing held them.
* The taps' padding was placed at the taps: 438 cells in the placement's
  balancing, and the ECO's first round put in 431 more.

Changes (commit af4cf6f)
------------------------

* ``balance_tree`` (``flow/balance.tcl``): every buffer and clock gate of
  the clock's tree is a node; a node's latency is the latest mean of the
  leaf nets below it. From the root down, each node gets a chain of padding
  cells in front of its input for what its subtree lacks against the
  target once the padding above it is counted, so that a whole subtree
  moves by one chain high in the tree, and a node later than the target
  loses a padding cell in front of it where one fits. The clock-tree stage
  runs it in place of the taps' rounds; the leaves' rounds follow as
  before.
* The ECO, with the trunk, runs three such rounds from the root down before
  the leaves' rounds, against the leaf mean at the 0.97 quantile, and takes
  back a round that widens the spread.
* After the balancing, the ECO's repairs leave the clock tree's nets and
  cells alone (dont-touch on every node and net found by walking the tree
  from each clock port), and release them before the stage is saved.
* ``split_leaf`` (``flow/trunk.tcl``): a macro leaf's load that stands by
  another channel than the leaf goes to the clock net and joins that
  channel's zone, so a channel tap drives it.

Trials
------

a1 had the first three changes with the target at the latest leaf. Its
placement's balancing took the tree from 2.065 - 4.296 ns to 4.000 -
4.245 ns in 271 padding cells over three rounds, and the leaves' rounds
left 4.006 - 4.245 ns. Routed, the leaves spread from 3.901 to 5.665 ns:
the write-port pin buffer of stripe SRAM 2 stood in the channel below the
macro, about 770 um (x plus y) from its leaf among the flops above it, and
the leaf's output net, which reached it, was routed 5,054 um round the
column gaps: that pin's leaf came 0.83 ns after the next latest and
1.76 ns after the earliest. With the latest leaf as the target, the ECO's three
rounds from the root down padded everything towards it (125, 99 and 100
cells, leaves then at 5.249 - 5.527 ns). The run was stopped in the ECO's
repairs; nothing after that was measured.

a2 added the fourth change and the quantile target. Nine loads of the
macro leaves moved to their channel's taps: the write-port clock pins
(``clk0``) of the nine stripe, next and previous SRAMs, read from a2's clock
tree stage. Each read port (``clk1``) stayed on its leaf with the capture
flops, and the vote SRAM's leaf, in the west zone, kept both pins. In the
skew report on the final layout the 20 macro clock pins lie within 209 ps
of each other at ss (4.216 to 4.425 ns). Figures at ss,
the flow's own:

==============================================  =======================================
step                                            leaves (mean latency of each leaf net)
==============================================  =======================================
placement, the tree as the scripts left it      1.875 - 4.296 ns
six rounds from the root down, 299 cells        4.042 - 4.284 ns (a seventh found nothing to pad)
the leaves' rounds                              4.046 - 4.285 ns
detailed route, extracted                       3.914 - 4.469 ns
ECO, three rounds from the root down            4.060 - 4.469 ns (target 4.389 ns), 128 nets routed again
ECO, the leaves' rounds: 220, 166, 0 cells      4.222 - 4.470 ns
==============================================  =======================================

The ECO's repairs then made 260 SRAM input drivers stronger and repaired
hold to its 0.10 ns margin, which left setup at -0.039 ns in the flow; the
repair round after the antenna step brought it to +0.008 ns, with no slew
miss and no router or antenna violation, and the clock tree held.

``make skew`` on a2's final layout:

::

    clk  ss_100C_1v60 all  6169  4.216  4.338  4.479  0.264  within target
    clk  ss_100C_1v60 port registers lie within 0.141 ns of the mean of all sinks
    clk  tt_025C_1v80 all  6169  2.316  2.396  2.505  0.188  within target
    clk  ff_n40C_1v95 all  6169  1.519  1.576  1.643  0.124  within target

Sign-off on a2's layout, in part (``signoff run signoff/rpr.toml -j 4
--only electrical,clocks,slack``):

::

    PASS  electrical   19 of 19 items passed, 160 s
    PASS  slack        42 of 42 items passed, 161 s
    PASS  clocks       10 of 10 items passed, 250 s
    figures: period_ns=12.121 setup_slack_ns=0.22437 hold_slack_ns=0.092549

Against the builder's tree
--------------------------

Latency and skew by ``make skew`` on the base's final layout; setup and hold
are sign-off's.

=====================================  ======================  ======================  ======================
figure                                 builder's tree (r18)    trunk, s4 t12           trunk, s5 a2
=====================================  ======================  ======================  ======================
mean insertion delay, ss / tt / ff     5.083 / 2.793 / 1.836   4.430 / 2.447 / 1.608   4.338 / 2.396 / 1.576
sink skew, ss / tt / ff                329 / 257 / 172 ps      701 / 459 / 296 ps      264 / 188 / 124 ps
port registers from the mean, ss       within 0.158 ns         within 0.142 ns         within 0.141 ns
setup at ss / hold at ff               +0.599 / +0.091 ns      not run                 +0.224 / +0.093 ns
=====================================  ======================  ======================  ======================

The trunk takes 0.745 ns (15%) off the mean insertion delay at ss and holds
the skew under 300 ps at every corner. It costs setup: +0.224 ns at ss
against +0.599 ns. That was not traced path by path here; the ECO's hold
repair took setup from +0.148 to -0.039 ns in the flow before its last
repair round.

The soft revision, trial b1
---------------------------

b1 ran a2's flow on the soft revision's placement of r17 (its own settings,
with the trunk on), while r19 ran. The trunk made 67 taps; global route
left 1,668 gcell edges over (813 with the builder's tree in r17), and the
detailed route closed. The ECO's rounds left the leaves at 4.405 -
4.745 ns. Its timing repair left setup at +0.115 ns at ss in the flow with
71 slew misses (2 at the same point of r17's soft layout, with the builder's
tree), and the repair rounds after the antenna step (8 detour buffers and 88
repair buffers in the first) then took setup to -0.836 and -1.300 ns. Which
nets missed the slew limit and which paths lost the setup was not traced. ``make skew`` on b1's final layout:

::

    clk  ss_100C_1v60 all  6444  4.390  4.570  4.750  0.360  OVER target
    clk  tt_025C_1v80 all  6444  2.418  2.522  2.665  0.247  within target
    clk  ff_n40C_1v95 all  6444  1.586  1.656  1.756  0.171  within target

That is under the builder's tree's 431 ps at ss but over 300 ps, with
setup missed, so the soft revision keeps the builder's tree
(``cts::trunk`` 0 in its own settings). Sign-off did not run on b1.

Not done
--------

* The soft revision's trunk (b1 above): its setup loss in the ECO's last
  repair rounds and its 360 ps at ss were not traced.
* The balancing's finest step is a padding cell (0.23 to 0.31 ns at ss) or
  a smaller driver on a leaf of at most four sinks, so the leaves' means
  end about 0.25 ns apart; the skew's margin to 300 ps at ss is 36 ps.
* The ECO's leaves' rounds still put in 386 delay cells on a2.
