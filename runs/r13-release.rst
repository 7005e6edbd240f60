r13: the release run
====================

``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit 5b6a656, tagged ``v1.0``, into an empty ``build/``. It synthesized both
revisions, laid them out to GDS (the soft one on the base's floorplan), ran
sign-off on each and the project's own checks on each, and recorded sign-off's
figures into ``runs/signoff.csv``. A first try of the same run from commit
f5ddd2c was stopped after the base's sign-off, because a command run in its
folder by hand rewrote the synthesis settings and made the own checks rebuild
the layout. Its base figures were the same to the last digit.

Base
----

``SIGNOFF FAIL``, 28 checks passed and ``electrical`` failed (``record`` was
written, not judged):

::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew32961/A 0.9101 ns (at most 0.5),
               load_slew30895/A 0.5411 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 1 pins over; worst load_slew32961/A 0.6487 ns (at most 0.5)
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

=====================================  ==============================
figure                                 base
=====================================  ==============================
die, um                                2,665.70 x 1,438.88 (3,835,622 um2)
cells from synthesis / placed          26,303 / 44,591
cell area, um2                         451,434 (45.3% of the core less the macros)
setup slack, ss / tt / ff, ns          +0.570 / +3.379 / +4.464
hold slack, ss / tt / ff, ns           +0.479 / +0.192 / +0.091
scan shift setup at ss, ns             +16.835
clock skew and mean latency at ss      436 ps by sign-off, 5.21 ns
port skew                              153 ps
IR drop, worst rail                    0.52% (9.4 mV)
power, bench workload                  191.5 mW, 144.4 mW of it the macros
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      99.8% lines, 99.2% branches; 100%, 100% of control
=====================================  ==============================

The project's own checks: scan shift through all 8 chains of the placed
netlist and its two planted faults, the unknown-after-reset check of the RTL
and the placed netlist and its planted fault, the floorplan check (40.7% of
the core less the macros at placement), the known misses (``one_pixel_line``,
1 mismatch) and the bench at ``LAGS`` 32 passed. The skew report failed:

::

    clk  ss_100C_1v60 all  6169  4.963  5.080  5.311  0.348  OVER target
    clk  tt_025C_1v80 all  6169  2.698  2.791  2.973  0.275  within target
    clk  ff_n40C_1v95 all  6169  1.762  1.836  1.944  0.182  within target

The worst slew at the SRAMs' address and mask pins, which the constraints
hold to 0.5 ns against the 0.04 ns of their views, is 0.411 ns at ss
(``u_prev_ram2``, ``addr0[2]``, by the flow's timer on the skew report's
extraction) and 0.192 ns at ff (``u_next_ram1``, ``addr1[0]``, by sign-off).
Their drivers were not made any stronger than repair left them.

Soft
----

``SIGNOFF OPEN``, 27 checks passed, and slack, electrical and goals stood
open under their rows of ``signoff/pending``:

::

    PASS  frozen       4 of 4 items passed
    FAIL  slack: setup/func/ss_100C_1v60: -1.5077 ns, u_regather.u_prev_ram2.u_macro/dout1[18]
          to u_regather.u_prev_ram2.rd_data[18]$_DFFE_PP_/D; 5 of 15141 endpoints miss
    FAIL  electrical: slew/func/ss_100C_1v60: 23 pins over; worst clkbuf_4_0_0_clk/A 0.8391 ns
          capacitance/func/ss_100C_1v60: 7 pins over; worst u_regather.u_stripe_ram1.u_macro/dout1[13] 54.85 fF
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

=====================================  ==============================
figure                                 soft
=====================================  ==============================
cells from synthesis / placed          30,687 / 49,281
cell area, um2                         510,671 (51.2% of the core less the macros)
setup slack, ss / tt / ff, ns          -1.508 / +1.870 / +2.996
hold slack, ss / tt / ff, ns           +0.429 / +0.166 / +0.083
clock skew and mean latency at ss      568 ps by sign-off, 5.78 ns
IR drop, worst rail                    0.54% (9.6 mV)
power, bench workload                  198.7 mW
DRC, LVS, router                       0, clean, 0
coverage, mutants                      99.8% lines, 99.2% branches; 97%, 100% of control
=====================================  ==============================

The project's own checks on the soft revision (``make soft-checks``): scan
shift and the reset checks with their planted faults, and the bench at
``LAGS`` 32 passed, the known miss is the base's ``one_pixel_line``, and the
floorplan check (the drop's cells in the base's outline) and the skew report
(540, 321 and 227 ps at ss, tt and ff) failed.

Hand-off
--------

``make handoff`` then built the views of both revisions from this run's
databases, and ``make handoff-readback`` read the base's back: 6 parts
passed, 0 failed (``doc/integration.rst``). The soft revision's views were
not read back.
