s2: the soft layout on the merged flow
======================================

Stage reached: GDS and sign-off in part, by ``make soft-layout THREADS=4
LAYOUT_THREADS=4 DETAIL_THREADS=4`` at commit b1697e1, into
``build/layout-soft``, and ``signoff run signoff/rpr_soft.toml --only
lock,design,bench,frozen,placement,macros,grid,routing,slack,clocks,electrical``
into ``build/soft-signoff-merged``. The commit merges main into ``soft``,
which brought the base's new clock-tree limits, the third round of leaf
balancing and the rounds of slew repair on the extracted wires at the end of
the ECO. Synthesis, floorplan and regions are those of s1.

The soft layout came out worse than in s1. Global route left 1,808 edges and
the router closed them with no violation, but the ECO did harm:

::

    ECO: clk leaves from 5.120 to 5.757 ns at the slow corner
    ECO round 1: clk leaves from 5.332 to 6.391 ns
    Timing eco timing    slow setup  -0.000 tns    -0.000 functional   0.116 hold   0.468
    ECO repair round 1: 12 slew misses
    Timing eco repair 1  slow setup  -0.902 tns   -13.668 functional  -0.902 hold   0.468
    ECO repair round 2: 5 slew misses
    Timing eco repair 2  slow setup  -1.932 tns   -34.718 functional  -1.932 hold   0.468

Sign-off's slack check then failed on the strips' read data, which has half a
period from the SRAM's falling edge to its capture flop:

::

    fail setup/func/ss_100C_1v60: -1.6864 ns (at least 0), u_regather.u_stripe_ram1.u_macro/dout1[8]
      to u_regather.u_stripe_ram1.rd_data[8]$_DFFE_PP_/D; 9 of 15130 endpoints miss, by 10.69 ns in all

The flop stands 65 um from its pin, but the route of ``dout1[8]`` ran round
the crowded read channel, over the SRAM's 27.56 fF limit. Each repair round
then buffered it further, and the path in ``timing_final.rpt`` has 24
buffers between the pin and the flop. The capacitance stays over the limit at
the SRAM pins themselves (``dout1[13]`` at 68.99 fF), so the electrical check
also fails, on 9 pins at ss, and the last round's buffers miss the slew limit
(1.059 ns at ss).

==============================  ==========  ==========
figure                          s1          s2
==============================  ==========  ==========
global route, edges over        1,770       1,808
router violations, after ECO    0           0
setup, slow, sign-off           +0.654 ns   -1.686 ns
hold, sign-off                  +0.086 ns   +0.095 ns
pins over slew or capacitance   10          9
clock leaves, slow, final       0.46 ns     1.06 ns
==============================  ==========  ==========

Checks that passed in both: ``lock``, ``design``, ``bench``, ``frozen``,
``placement``, ``macros``, ``grid``, ``routing`` and ``clocks``.

The project's own checks ran on this layout and the soft RTL with ``make
soft-checks THREADS=4``, each in folders of its own (``build/checks-soft``,
``build/misses-soft``, ``build/variant-soft``):

==============================  ==================================================
check                           result
==============================  ==================================================
scan-shift, scan-shift-fault    pass: 8 chains, 7,273 flops; the cut and the swap
                                are caught
reset-x, reset-x-fault          pass on the RTL and the placed netlist; the
                                dropped reset of ``out_valid`` is caught
floorplan-check                 fails: 53.1% of the rows, west zone 65.1%
skew                            fails: 954 ps at ss, 608 ps at tt, 413 ps at ff
                                against 300 ps; port registers within 198 ps
known-misses                    ``one_pixel_line`` misses as in the base, with
                                the same first mismatch
variant-bench                   ``boundary_48`` passes at ``LAGS`` 32
==============================  ==================================================

Open
----

* The soft layout on today's flow misses setup at the SRAM read capture. A
  soft capture strip closer to the pins, or nets from ``dout1`` held to a
  short route, are the next things to try.
* The first round of leaf balancing widened the spread from 0.64 to
  1.06 ns in this layout.
* The s1 database is not kept. It is rebuilt from commit 5b1b6ef.
