r05: whole sign-off passes
==========================

Stage reached: GDS and the whole sign-off, on the layout built from commit
9819631 at ``LAGS`` 40 (``make layout-final``, 2 min 44 s after synthesis),
run on a copy with ``signoff run signoff/rpr.toml -D layout=build/snap4 -j 10
--record``. It wrote ``runs/signoff.csv``.

Between r04 and this run: the flow reads a cell LEF in which the diode has no
gate area, as sign-off's has, and repeats antenna repair after the ECO; leaves
are balanced twice on the extracted tree; and2_0 keeps a site from its
neighbours; the flow constraints give the scan ports no outside delay. The
first layout with the and2_0 padding stopped before detailed routing at -0.305
ns, on ``scan_in[2]`` to the reg_clk chain's first flop at the north edge,
timed against the 12.121 ns clock with a 5.5 ns budget; the scan ports shift at
40 ns, and with no outside delay global route read +0.256 ns after repair.

Verdict: ``SIGNOFF PASS rpr: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. DRC took 21 minutes of the 21-minute run.

=====================================  ==============  ==============
figure                                 r04             r05
=====================================  ==============  ==============
setup slack, func, ss                  +0.670 ns       +0.493 ns
hold slack, worst corner (ff)          +0.106 ns       +0.023 ns
antenna nets                           3               0
DRC markers                            5 (npc.2)       0
pins over the slew limit               4               0
clock skew (sign-off)                  0.361 ns        0.286 ns
port skew                              0.139 ns        0.099 ns
clock latency, ss                      4.72 ns         5.09 ns
power                                  193.6 mW        194.6 mW
IR drop, worst rail                    0.60%           0.60%
cell area, fill and taps aside         432,505 um2     440,763 um2
=====================================  ==============  ==============

The project's checks on the same build: ``make skew`` read 263, 196 and 154
ps at ss, tt and ff, with port registers within 94 ps of the mean at ss;
``make scan-shift`` and ``make reset-x`` passed on the placed netlist, and
their fault targets failed as they must. Not run on this build: ``make
signoff`` from a clean checkout.
