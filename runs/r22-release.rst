r22: release 1.5.1
==================

Run r22 is ``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a
clean clone of commit e55ec1a (tag ``v1.5.1``), with ``build/`` a link to an
empty cache folder and an empty home folder. It ran from 06:05 to 07:41 UTC
(96 minutes) and exited 2, since the soft revision's items are pending. It
rebuilt both revisions from the RTL to GDS, ran sign-off on each and then
the project's own checks.

What the release changes against r21 is the ECO of run s9: a register
that the repair makes stronger stays within 50 um of its place, and a leaf
round that widens the clock's spread is taken back. The soft west zone's cap
is now 63%, and ``fourth_line_cut`` joined the known misses.

Results
-------

The base's final DEF and merged DEF are r21's to the byte, and every
sign-off figure of the base is r21's: ``SIGNOFF PASS`` with 29 checks
passed and 5 not applicable, setup +1.213 ns at ss, hold +0.090 ns at ff.
All of its own checks pass. The soft revision's ECO and final DEFs are
those of trial t5 of run s9 to the byte::

    SIGNOFF PASS rpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        6 of 7 items passed, 0 s
            fail synth_cells: 29048 (at most 29003) [open: ...]
    SIGNOFF OPEN rpr_soft (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    clk      ss_100C_1v60 all         6619    4.394    4.516    4.707    0.313  OVER target
    own check skew of soft FAILED

==========================================  ===================  ===================
soft revision                               r21 (v1.5)           r22 (v1.5.1)
==========================================  ===================  ===================
sign-off                                    FAIL: clocks, goals  OPEN: goals
setup at ss / tt / ff                       +0.480 / +3.337 /    +0.250 / +3.463 /
                                            +4.445 ns            +4.527 ns
hold at ss / tt / ff                        +0.460 / +0.184 /    +0.457 / +0.188 /
                                            +0.079 ns            +0.087 ns
shift setup at ss                           +17.762 ns           +17.707 ns
clock slew, worst at tt                     309 ps (limit 150)   111 ps
sign-off skew / port skew                   435 / 114 ps         333 / 117 ps
``make skew``, ss / tt / ff                 397 / 247 / 166 ps   313 / 217 / 145 ps
mean insertion delay at ss                  4.681 ns             4.516 ns
placed cells, cell area                     46,129, 486,354 um2  45,561, 482,214 um2
utilization, placed / routed                43.8% / 48.8%        43.8% / 48.4%
west zone, placed (cap)                     62.3% (61%): fails   62.3% (63%)
IR drop                                     0.52%                0.52% (9.32 mV)
power, bench workload                       191.8 mW             190.4 mW
DRC, LVS, antennas, router                  0, clean, 0, 0       0, clean, 0, 0
==========================================  ===================  ===================

The soft revision's worst setup path at ss runs from
``u_line_timing.stripe_sol_q`` to ``u_line_timing.prev_wr_valid``, launched
from a west-zone leaf that balancing padded with a ``clkbuf_1`` (4.943 ns).
Coverage (99.8% of lines, 99.3% of branches) and mutants (97%, and 100% in
control logic) are as in r21. The known misses report ``one_pixel_line``
with 1 mismatch on each revision and ``fourth_line_cut`` with 652 on the
base and 716 on the soft revision. The pair check passed on every bench run
and fired on its planted fault.

Hand-off views
--------------

After the run, in the same checkout, ``make handoff`` built the base's views
and ``make handoff`` with the soft layout's arguments the soft revision's,
and ``make handoff-readback`` read each back, the soft one with its bench
files and sign-off configuration as in run h2. Both gave ``6 passed, 0
failed``, with the read-back top now derating the models by 5%. The base's
models are r21's to the byte. The models' sessions:

======================  =================  =================
figure                  base               soft
======================  =================  =================
setup, func, ss         +1.359 ns          +0.247 ns
hold, func, ff          +0.068 ns          +0.083 ns
``clk`` min period, ss  10.723 ns          11.874 ns
======================  =================  =================

The soft model's setup is within 3 ps of sign-off's +0.250 ns. A first try
of the soft read-back started to rebuild the soft layout, with the disk
full, and was stopped at its placement, which could not be written; no
file of the layout had changed, and the read-back was run again from the
views as they stood, with no stage rebuilt. The cause of the rebuild was not
found.

Not done
--------

* The soft revision's size goal and its skew at ss stay open, with their
  rows in ``signoff/pending``.
* Sign-off was not compared with a rebuild at another thread count.
