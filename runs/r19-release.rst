r19: release 1.4, the base with the clock trunk, both revisions signed off
==========================================================================

``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit 17e5f4d into an empty ``build/`` (a link to a cache folder), with an
empty ``HOME``, in a checkout beside the working one, started at 18:49 UTC
on 2026-12-21 and ended at 20:13 UTC, 85 minutes. Against r18 the base revision has the clock
trunk by script, balanced from the root down, with the ECO's repairs held off
the tree after balancing (commits af4cf6f and 17e5f4d, tried in run s5); the
soft revision keeps the builder's tree through its own settings.

The base's final DEF is byte-identical to that of trial a2 of run s5 (sha256
f8718a7d...), and the soft revision's to r17's and r18's (3a262932...).

Base
----

``SIGNOFF PASS``, 29 checks passed, 5 not applicable (``frozen``,
``rebuilt``, ``levels``, ``faults``, ``record``):

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    figures: ... synth_cells=26303 die_area_um2=3.8356e+06 core_area_um2=3.7489e+06
             cell_area_um2=4.3701e+05 wire_length_um=2.2584e+06 power_mw=189.49 period_ns=12.121
             setup_slack_ns=0.22437 hold_slack_ns=0.092549 ...
    SIGNOFF PASS rpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From sign-off's report:

==============================  ==========================================================
figure                          value
==============================  ==========================================================
setup, func, ss / tt / ff       +0.224 / +3.604 / +4.602 ns; TNS 0
hold, func, ss / tt / ff        +0.480 / +0.197 / +0.093 ns
setup, shift, ss                +17.004 ns
worst setup path at ss          ``u_corr.taps[40][0]`` to ``u_corr.lag[40].sum[11]``
clock (clk), mean arrival       4.461 / 2.483 / 1.629 ns at ss / tt / ff
clock skew, port skew           293 ps (sign-off's measure), port skew 141 ps at ss
clock slew at registers, tt     103 ps (at most 150)
worst slew at ss                0.360 ns, ``u_prev_ram0`` ``addr0[7]`` (0.215 tt, 0.150 ff),
                                held to 0.5 ns by the listed exception
IR drop                         0.52% (9.29 mV) VPWR, 0.50% VGND
cells placed, cell area         41,754 cells, 437,009 um2 (43.8% of the core less the macros)
wire                            2.258 m, 0 router violations, 0 antennas, 0 DRC, LVS clean
power, bench workload           189.5 mW, 144.4 mW of it the macros, 16.8 mW the clock
==============================  ==========================================================

The figures that sign-off records changed from r17's in ``runs/signoff.csv``
(written by this run): cell area, wire length, power, the slacks and the
counts of timed and excepted endpoints. The trunk's tree has some 2,900
fewer cells than the builder's (41,754 cells placed against 44,686 in r18,
cell area 437,009 against 453,267 um2).

The own checks: scan shift through all 8 chains (6,226 flops) on the placed
netlist and its two planted faults, the reset checks and their planted
fault, the floorplan check (40.7% at placement, west zone 55.8%), the known
miss (``one_pixel_line``) and the bench at ``LAGS`` 32 passed. The skew report
passed at every corner:

::

    clk  ss_100C_1v60 all  6169  4.216  4.338  4.479  0.264  within target
    clk  ss_100C_1v60 port registers lie within 0.141 ns of the mean of all sinks
    clk  tt_025C_1v80 all  6169  2.316  2.396  2.505  0.188  within target
    clk  ff_n40C_1v95 all  6169  1.519  1.576  1.643  0.124  within target

Against r18 (the builder's tree, the same placement): mean insertion delay
at ss 4.338 ns against 5.083 ns by the skew report (sign-off's mean arrival
4.461 against 5.216 ns), skew 264 against 329 ps at ss, setup at ss +0.224
against +0.599 ns, hold at ff +0.093 against +0.091 ns, power 189.5 against
191.5 mW.

Soft
----

``SIGNOFF PASS``, 30 checks passed, 4 not applicable (``rebuilt``,
``levels``, ``faults``, ``record``), among them ``frozen`` (ports, pins, pin
order and outline against the base). Its figures equal r17's and r18's, and
its rows of ``runs/signoff.csv`` did not change:

::

    figures: ... synth_cells=28037 ... cell_area_um2=4.7953e+05 ... power_mw=193.27
             setup_slack_ns=1.1731 hold_slack_ns=0.086679 ...
    SIGNOFF PASS rpr_soft: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks on the soft revision: scan shift through all 8 chains (6,501
flops) and its two planted faults, the reset checks and their planted fault,
the known miss and the bench at ``LAGS`` 32 passed. The floorplan check and
the skew report failed, as in r17 and r18:

::

    FAIL utilization: 42.8% of the core less the macros (0.997 mm2); the target's 44% of the
         final layout is 39.2% at placement, 38.2% to 42.2% allowed
    FAIL west zone density: 60.7% of 0.524 mm2 (at most 58%)
    clk  ss_100C_1v60 all  6444  5.117  5.357  5.548  0.431  OVER target
    clk  tt_025C_1v80 all  6444  2.811  2.924  3.059  0.248  within target
    clk  ff_n40C_1v95 all  6444  1.842  1.910  2.005  0.163  within target

``make signoff`` therefore ended with an error (exit status 2), from the
soft revision's own checks alone.

After the run
-------------

In the same checkout, the base's hand-off views were built and read back
(run h3, ``runs/h3-handoff-base.rst``), and ``doc/rpr_layout.png`` was drawn
from the base's final DEF with the flow's picture script (the command of
``make readme-picture``, run directly so that make would not judge the
stages again).

Commit 977d7df, after this run, changed how the balancing reads its leaf
latencies (once a round instead of twice) and dropped two redundant helpers.
The base and soft layouts, rebuilt with it from their placements (``make
layout-final`` in trial folders, 4 threads), gave final DEFs byte-identical
to this run's (sha256 f8718a7d... and 3a262932...).
