r04: first whole sign-off
=========================

Stage reached: GDS and the whole sign-off, on the layout of commit 2382d50
at ``LAGS`` 40 (26,390 cells after synthesis, 41,050 placed with taps, fill
aside, clock tree and repair buffers included), run on a copy
(``signoff run signoff/rpr.toml -D layout=build/snap2 -j 8``).

Verdict SIGNOFF FAIL, 25 checks passed. What failed, its cause and the fix:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - check
     - report line
     - cause and fix
   * - antenna
     - 3 nets on met4: net10978 at a flop's D (ratio 4,683, at most 3,610),
       net18076 at a stripe macro's addr0[3], net4405 at a stripe macro's csb0
       (ratio 10,125)
     - the flow's cell LEF gives the diode a gate area, so repair stopped one
       diode short; fixed in 5702cd4
   * - crossings
     - u_regs.held_core_reset matches no crossing
     - it is read in reg_clk only; taken off the list
   * - drc
     - npc.2: 5 markers, e.g. at (655.12, 736.02)
     - and2_0 abutting o21ai; and2_0 now keeps a site free each side (9819631)
   * - electrical
     - 4 pins over 0.5 ns at ss, worst rebuffer129/A and hold24527/X 1.62 ns;
       hold24527/X 87.9 fF over 81.5 fF
     - an ECO hold buffer on a long net; gone in r05's layout
   * - record
     - no runs/signoff.csv
     - recorded by r05

Passed: lock, design, bench, coverage (99.8% of lines, 99.2% of branches),
mutants (30 of 30, control 19 of 20), gatesim, size, structure, equiv, rtl,
placement, macros, grid, routing (0 router markers), power, ir, lvs,
corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals.

=========================================  =========
figure                                     value
=========================================  =========
setup slack, func, ss / tt / ff            +0.670 / +3.590 / +4.398 ns
hold slack, func, ss / tt / ff             +0.366 / +0.171 / +0.106 ns
clock skew (sign-off's figure)             0.361 ns
port skew                                  0.139 ns
clock latency, ss                          4.72 ns
power, workload at 12.121 ns               193.6 mW, 144.4 of it the macros
IR drop, VPWR / VGND                       0.57% / 0.60%
cell area, without fill, decap and taps    432,505 um2
pixels per cycle, latency excess           1.0, 112 cycles on every pixel
=========================================  =========

The project's skew report on the same layout read 314 ps at ss; it takes
each sink's latency midway between early and late, where sign-off's figure
is its own.
