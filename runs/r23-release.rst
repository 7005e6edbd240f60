r23: release 1.5.2
==================

Run r23 is ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a
clean clone of commit 4be2972 (tag ``v1.5.2``), with ``build/`` a link to an
empty cache folder and an empty home folder. It ran from 20:28 to 22:14 UTC
(105 minutes, beside other runs on the machine) and exited 0. It rebuilt both revisions from the RTL to
GDS, ran sign-off on each and then the project's own checks.

What the release changes against r22 is the ECO's leaf balancing: a delay
cell may end its leaf up to the balancing tolerance (0.03 ns) past the
target. The caution of 1.3 on guessed delays had barred the finest cell
(some 0.24 ns, counted 0.312) from the 0.31 ns that r22's soft leaves ended
apart. The bench's ``core_reset`` run also plays a ``rst_n`` pulse in test
mode between two ``clk`` edges.

Before the tag, ``make -j2 signoff THREADS=4`` in the working checkout at
commit a7398eb (the balancing change, without the new bench test) gave
every stage's DEF of both revisions that r23 gave, to the byte, and the
same sign-off figures.

Results
-------

::

    SIGNOFF PASS rpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        6 of 7 items passed, 0 s
            fail synth_cells: 29048 (at most 29003) [open: ...]
    SIGNOFF OPEN rpr_soft (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    clk      ss_100C_1v60 all         6169    4.245    4.362    4.508    0.262  within target
    clk      ss_100C_1v60 all         6619    4.420    4.545    4.702    0.282  within target

The first ``clk`` line is the base's skew report, the second the soft
revision's. Every own check of both revisions passed.

==========================================  ===================  ===================
figure                                      base r22 / r23       soft r22 / r23
==========================================  ===================  ===================
sign-off                                    PASS / PASS          OPEN / OPEN: goals
setup at ss                                 +1.213 / +1.188 ns   +0.250 / +0.262 ns
setup at tt / ff (r23)                      +3.586 / +4.592 ns   +3.449 / +4.517 ns
hold at ss / tt / ff (r23)                  +0.476 / +0.196 /    +0.455 / +0.187 /
                                            +0.098 ns            +0.089 ns
shift setup at ss (r23)                     +16.960 ns           +17.764 ns
``make skew`` at ss                         267 / 262 ps         313 / 282 ps
``make skew`` at tt / ff (r23)              180 / 123 ps         205 / 138 ps
mean insertion delay at ss (r23)            4.362 ns             4.545 ns
port registers from the mean at ss (r23)    0.146 ns             0.108 ns
sign-off skew / port skew (r23)             291 / 142 ps         316 / 106 ps
clock slew, worst at tt (r23)               97 ps                103 ps
placed cells, cell area (r23)               41,200, 448,865 um2  45,729, 483,633 um2
utilization, placed / routed (r23)          40.7% / 45.0%        43.8% / 48.5%
west zone, placed (cap)                     55.8% (58%)          62.3% (63%)
IR drop (r23)                               0.52% (9.31 mV)      0.52% (9.33 mV)
power, bench workload (r23)                 190.6 mW             190.7 mW
mutants caught, all / control (r23)         30 of 30, 20 of 20   30 of 30, 20 of 20
DRC, LVS, antennas, router                  0, clean, 0, 0       0, clean, 0, 0
==========================================  ===================  ===================

The soft revision's worst setup path at ss now runs inside the correlation
array, from ``u_corr.taps[33][1]`` to ``u_corr.lag[27].sum[10]``
(+0.262 ns), and the five worst paths of ``clk`` are all running sums. The
base's worst is at the ``stripe_valid`` input (+1.188 ns). The soft
revision's ECO ended its leaf rounds with the leaves 4.421 to 4.699 ns
apart on the flow's own extraction, after round 4 widened them and was
taken back. Coverage is 99.8% of lines on both revisions, with 99.4% and
99.5% of branches. The known misses report ``one_pixel_line`` with 1
mismatch on each revision and ``fourth_line_cut`` with 652 on the base and
716 on the soft revision. The pair check passed on every bench run and
fired on its planted fault.

Hand-off views
--------------

After the run, in the same checkout, ``make handoff`` built the base's views
and ``make handoff`` with the soft layout's arguments the soft revision's,
each with ``-o`` on its synthesized netlist so that make rebuilt no stage,
and ``make handoff-readback`` read each back, the soft one with its bench
files and sign-off configuration as in run h2. Both gave ``6 passed, 0
failed``; the bench runs on the netlists include the test-mode reset pulse
of ``core_reset``. No layout stage ran, and both final DEFs were the same
before and after. The manifests name commit 4be2972 with uncommitted
changes, which are the ``runs/signoff.csv`` that ``--record`` wrote. The
models' sessions:

======================  =================  =================
figure                  base               soft
======================  =================  =================
setup, func, ss         +1.334 ns          +0.261 ns
hold, func, ff          +0.069 ns          +0.082 ns
``clk`` min period, ss  10.766 ns          11.860 ns
======================  =================  =================

The soft model's setup is within 1 ps of sign-off's +0.262 ns.

Not done
--------

* The soft revision's size goal stays open, with its row in
  ``signoff/pending`` (see run s10).
* Sign-off was not compared with a rebuild at another thread count.
