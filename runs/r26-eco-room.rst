r26: the base signed off with the function mends, and the soft layout
======================================================================

Run r26 rebuilt both revisions of the RTL with the function mends (the RTL
of run r25) in the working checkout, at 4 threads, from synthesis to GDS,
and ran sign-off on each with ``--record``. Commit 92493ae holds the
scripts of every stage; the base's ECO ran with the same text but for the
path that puts drivers back at their size, which that run did not take.
``make layout-final THREADS=4`` in a clean clone of commit 36ec4a1 gave
the base's DEFs of stages 5, 9, 10 and the final DEF to the byte; the GDS
differs only in the dates of its library and cell records. The same in a
clean clone of commit 42e6f3a, where the ECO takes the shared legalizer
call with a report file in place of a copy of its own, gave the base's
final DEF to the byte again, with the two takings-out of delay cells of
r26 in its log, and ``make soft-layout`` there gave the soft revision's
final DEF of r26 to the byte.

Equivalence in CI
-----------------

CI of the previous commit failed on ``make equivalence``: the proof of the
placed netlist ended undecided (exit 2, the search's budget spent at 645 s,
2,542 reference registers unknown). The reference's findings named x at
two reads of the six stripe-slot flags by a 3-bit slot number
(``rtl/rpr_line_timing.sv``, ``slot_free`` and ``references_free``), which
the slot count never takes past 5. Two ways out were tried on the same
netlist:

* ``golden_x: dont_care`` in the job: ``EQUIVALENT`` in 8 s, with or
  without a reset. With one ``nand2_1`` of the correlation array changed to
  ``nor2_1`` in a copy of the netlist, ``NOT-EQUIVALENT`` (exit 1).
* The reads as eight entries in the RTL: ``EQUIVALENT`` under
  ``golden_x: free`` on its synthesized netlist. But the new netlist placed
  differently: global route left an ``out_vector`` path 0.64 ns short at ss
  (1,113 edges over), where the store's outputs and the ``out_vector``
  feedback crossed the 20 um gap between columns 1 and 2 and one net went
  some 4 mm round the macros. Placing the decision store in the output
  assembly, as the soft revision does, left 4,895 edges over at 40% and
  5,958 at 25%, most of them over the macros; with only ``out_vector``'s
  logic there, 3,344 and -1.39 ns.

The RTL went back to r25's text and the job took ``dont_care``
(``tools/README.rst``); the script fails on any other read past an end.

The ECO's legalization
----------------------

r25's base kept its ``clk`` leaves 0.427 ns apart at ss because the first
leaf round of the ECO put 354 delay cells in, 7 of them found no place in
the west zone (``DPL-0036``), and the whole round came out again, which
also ended the rounds. The ECO now legalizes with the legalizer's list of
cells without a place, takes out those delay cells alone, up to three
times, and keeps the round (``flow/eco.tcl``). The soft layout's ECO, which
had stopped when drivers put back at their size left 12 delay cells
without a place, passes the same way.

=================================  ==================  ==================
r26                                base                soft
=================================  ==================  ==================
global route after repair, over    1,415               2,073
setup at global route (flow)       +0.279 ns           -0.148 ns
clk leaves before the leaf rounds  4.683 - 5.110 ns    4.446 - 4.876 ns
leaf rounds                        5, two with 7 cells two, each widened
                                   out, 121 cells      the spread and was
                                   legalized over      taken back
                                   50 um taken out
clk leaves after                   4.820 - 5.097 ns    4.446 - 4.876 ns
``make skew`` at ss / tt / ff      277 / 172 / 123 ps  451 / 255 / 154 ps
setup at ss (flow, after ECO)      +0.231 ns           see sign-off
=================================  ==================  ==================

The flow's setup figures leave out the paths from the test pins, which
sign-off holds constant.

Base sign-off
-------------

``signoff run signoff/rpr.toml -j 6 --record`` ended ``SIGNOFF PASS rpr:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``::

    figures: synth_cells=29640 die_area_um2=3.8356e+06 cell_area_um2=5.0266e+05
    power_mw=192.62 setup_slack_ns=0.37721 hold_slack_ns=0.096608 latency_spread_cycles=0
    slack setup/func/ss_100C_1v60 | 0.37721 ns (at least 0), stripe_sof to u_line_timing.depth[3]
    slack hold/func/ff_n40C_1v95 | 0.096608 ns (at least 0)
    clocks slew/func/tt_025C_1v80 | 117.73 ps (at most 150)
    clocks port_skew/func/ss_100C_1v60/clk | 0.13471 ns (at most 0.5)
    mutants all | 28 of 30 caught (2 others proved equivalent)
    mutants control | 17 of 20 caught (0 others proved equivalent, 1 set aside)

Sign-off's clock skew was 292 ps with a mean latency of 5.062 ns at ss,
IR drop 0.52% (9.45 mV), coverage 99.82% of lines and 99.54% of branches.
The base's own checks all passed in the same checkout: scan shift and its
planted faults, the reset checks and their fault, the floorplan check
(placed 44.9%, west zone 63.8%), ``make skew`` (277 ps at ss), the known
misses (none listed), the bench at ``LAGS`` 32 and the reset probes.

The mutants that survived are listed in ``doc/verification.rst``;
``vector_row_stored`` (a block row whose four lines are all lost writing
decisions into its bank) is new in this RTL's draw.

Soft revision
-------------

``signoff run signoff/rpr_soft.toml -j 5 --out build/signoff-soft --record``
ended ``SIGNOFF FAIL rpr_soft (not signed off): 28 passed; failed:
electrical; open: goals``::

    figures: synth_cells=32779 cell_area_um2=5.5481e+05 power_mw=193.39
    setup_slack_ns=0.12777 hold_slack_ns=0.09087 latency_spread_cycles=0
    fail slew/func/ss_100C_1v60: 16 pins over; worst u_regather.u_stripe_ram0.rd_data[7]$_DFFE_PP_/SCD
        0.819 ns (at most 0.5), hold46239/X 0.8189 ns (at most 0.5)
    goals synth_cells fail | 32779 (at most 29003)

Its ECO's first repair round on the extracted wires met 53 slew misses and
lost setup, so the rounds ended there, and 16 pins stayed over. Sign-off's
skew was 481 ps at ss. Of its own checks, ``make skew`` (451 ps at ss) and
the floorplan check (west zone placed at 70.0% against the cap of 69%;
placement at 49.7%, inside its window) failed; the scan shift and its
faults, the reset checks, the known misses, the bench at ``LAGS`` 32, the
reset probes, the frozen floorplan and the pair check with its planted
fault passed.

The soft revision's leaves spread from 4.45 ns to 4.90 ns at ss. The
latest are the leaves behind the selector's clock gates at the north end of
its region (4.83 to 4.90 ns), and the rest lie evenly between 4.45 and
4.80 ns (1,011 leaves). Both leaf rounds made a late leaf later (to 4.981
and 5.076 ns), so each was taken back, and the ECO kept the tree as its
tree rounds left it. Why the late leaves moved was not found in this run.

A trial kept the soft ECO's first repair round, which had ended at -0.212
ns of functional setup, just past the rule that takes back a round ending
more than 0.2 ns under zero (the loss allowed raised to 0.25 ns, in a
copy of the flow outside the tree, from r26's stage 10). Its three rounds
left 13 slew misses and -0.212 ns, so the rule was not changed.
Two more trials from the same stage, with the router on 4 threads, took
the round's setup repair out and then its detour buffers as well: the
round still ended at -0.208 and -0.206 ns, so the slew repair itself costs
the setup, on paths not yet read.
