r18: both revisions again, with the trunk's scripts in the flow and off
========================================================================

``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit 5ffa4b2 into an empty ``build/``, with an empty ``HOME``, started at
15:19 and ended at 16:34 (UTC, 2026-12-21), 75 minutes. Against r17 the flow has the
clock trunk's scripts and the ECO's new balancing steps of run s4, all
behind ``cts::trunk``, which is 0, and a legalizing round that fails is now
taken back instead of stopping the layout, which neither revision met.

Both final DEFs are byte-identical to r17's (base sha256 81162cd6..., soft
3a262932...), and so to r14's for the base and to s3 t6's for the soft
revision. The later flow commits change only the trunk's path (c2d11f8),
a comment (27c91c9), how the ECO takes a delay cell out (1c43c67) and how
the balancing loops are shared (28a091a): ``make -j2 layout-final
soft-layout THREADS=4`` in the working checkout, after c2d11f8, after
1c43c67 and after 28a091a, gave the same two DEFs each time.

The checkout lay outside the workspace, where sign-off finds no locked
limits, so its ``lock`` check did not apply to either revision (r17 passed
it). In the working checkout ``signoff run signoff/rpr.toml --only lock``
passed, 2 of 2 items.

Base
----

``SIGNOFF PASS``, 28 checks passed, 6 not applicable (``lock``, ``frozen``,
``rebuilt``, ``levels``, ``faults``, ``record``). Every figure that sign-off
recorded equals r17's, and ``runs/signoff.csv`` did not change:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    figures: ... synth_cells=26303 die_area_um2=3.8356e+06 ... power_mw=191.53 period_ns=12.121
             setup_slack_ns=0.59916 hold_slack_ns=0.090804 ...
    SIGNOFF PASS rpr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks: scan shift through all 8 chains (6,226 flops) on the placed
netlist and its two planted faults, the reset checks and their planted
fault, the floorplan check, the known miss (``one_pixel_line``) and the bench
at ``LAGS`` 32 passed. The skew report failed at ss, as in r14 to r17:

::

    clk  ss_100C_1v60 all  6169  4.965  5.083  5.294  0.329  OVER target
    clk  ss_100C_1v60 port registers lie within 0.158 ns of the mean of all sinks
    clk  tt_025C_1v80 all  6169  2.698  2.793  2.955  0.257  within target
    clk  ff_n40C_1v95 all  6169  1.762  1.836  1.935  0.172  within target

Soft
----

``SIGNOFF PASS``, 29 checks passed, 5 not applicable (``lock``, ``rebuilt``,
``levels``, ``faults``, ``record``), among them ``frozen`` (ports, pins, pin
order and outline against the base). Its figures equal r17's:

::

    figures: ... synth_cells=28037 ... cell_area_um2=4.7953e+05 ... power_mw=193.27
             setup_slack_ns=1.1731 hold_slack_ns=0.086679 ...
    SIGNOFF PASS rpr_soft: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The own checks on the soft revision: scan shift through all 8 chains (6,501
flops) and its two planted faults, the reset checks and their planted fault,
the known miss and the bench at ``LAGS`` 32 passed. The floorplan check and
the skew report failed, as in r17:

::

    FAIL utilization: 42.8% of the core less the macros (0.997 mm2); the target's 44% of the
         final layout is 39.2% at placement, 38.2% to 42.2% allowed
    FAIL west zone density: 60.7% of 0.524 mm2 (at most 58%)
    clk  ss_100C_1v60 all  6444  5.117  5.357  5.548  0.431  OVER target
    clk  tt_025C_1v80 all  6444  2.811  2.924  3.059  0.248  within target
    clk  ff_n40C_1v95 all  6444  1.842  1.910  2.005  0.163  within target

``make signoff`` therefore ended with an error, from the own checks alone.

Hand-off
--------

The hand-off views were not built again: both layouts are r17's to the
byte, and their views were built and read back in r16 (base, the same
layout) and r17 (soft).
