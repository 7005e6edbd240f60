r14: the base signed off
========================

``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit 2520513 into an empty ``build/``, with an empty ``HOME``. It
synthesized both revisions and laid out the base to GDS, ran sign-off and the
project's own checks on it, and recorded sign-off's figures into
``runs/signoff.csv``. The soft revision's layout stopped at global route, so
its sign-off and own checks were not run (see Soft below).

What changed since r13
----------------------

Three changes to the flow, each from a cause read in r13's layouts:

* Detours (commit babd606). Three of r13's four slew misses sat on two nets
  that the detailed router had left in long meanders (the fourth was behind
  an ``inv_1``, next item): a 69 um net in the read channel
  at column 2's gap came out 2,446 um long, mostly on met1 (0.91 ns at ss),
  and a 442 um net round the vote SRAM 1,424 um. Their global routes were
  direct (the guides of the first ran 97 um). Routed again on their own in a
  trial on r13's ECO database, with every other wire in place, they took 99
  and 452 um, in under a second. The flow now does so after the detailed
  route and after each routing of the ECO, for nets of up to six pins longer
  than twice the longer of their box and their global route plus 100 um. A
  first version that judged by the box alone rerouted eleven nets in every
  round that the global route itself takes round a macro, and tripled the
  ECO's time; judged against the guides, none of them counts.
* SRAM input drivers (commit 82db13d). The weakest driver of an SRAM input
  read a quarter more slew at sign-off than in the flow (r13: an ``inv_1`` into
  ``u_prev_ram1`` ``din0[4]``, 0.432 ns in the flow, 0.538 ns at sign-off).
  The ECO now makes buffers and inverters that drive SRAM inputs at least
  size 8 where the pin has 0.20 ns of hold slack to give, so that hold
  buffers keep their size: 200 drivers in this run.
* Long clock nets (commit 4c0cb55). The tree builder keeps its buffer
  distance on the root's wire but not between its own levels: r13's soft
  tree had a ``clkbuf_8`` driving a level-4 buffer 1.33 mm away (0.84 ns at
  ss). The tree stage now puts a buffer halfway on any net of the tree whose
  pins span more than 1,000 um. The base has none (its longest in r13's tree
  spans 870 um, by a query of that database), so its tree is unchanged:
  ``Clock nets halved: 0``.

And one to ``make signoff`` (commit 3aec5fc): a stop in the soft layout no
longer stops the base's sign-off.

A fourth change was tried on the layout of 3aec5fc, built by hand before this
run, and not taken: a
``buf_8`` beside every SRAM input routed over 200 um whose pin had 1 ns of
setup slack to give (273 buffers). Sign-off's electrical check then failed on
3 other pins at ss (worst ``load_slew33162/A``, 0.644 ns), and the skew
report read 340 ps at ss against 329 without it.

Base
----

``SIGNOFF PASS``, 29 checks passed, 5 not applicable (``frozen``,
``rebuilt``, ``levels``, ``faults``, ``record``):

::

    PASS  electrical   19 of 19 items passed
          slew/func/ss_100C_1v60: 0 pins over; worst u_regather.u_prev_ram0.u_macro/addr0[5] 0.4223 ns (at most 0.5)
          capacitance/func/ss_100C_1v60: 0 pins over; worst u_regather.u_prev_ram0.u_macro/dout1[29] 26.63 fF (at most 27.56)
    PASS  slack        42 of 42 items passed
          setup/func/ss_100C_1v60 0.59916 ns, u_line_timing.phase[1]$_DFFE_PP0P_/Q to u_select.sum_phase_y[10]$_DFFE_PP_/D
          hold/func/ff_n40C_1v95 0.090804 ns
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS rpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============================
figure                                 base
=====================================  ==============================
die, um                                2,665.70 x 1,438.88 (3,835,622 um2)
core, um                               2,645.46 x 1,417.12 (3,748,934 um2)
cells from synthesis / placed          26,303 / 44,686
cell area, um2                         453,267 (45.4% of the core less the macros)
setup slack, ss / tt / ff, ns          +0.599 / +3.379 / +4.463, TNS 0
hold slack, ss / tt / ff, ns           +0.479 / +0.192 / +0.091
scan shift setup at ss, ns             +16.835
clock skew and mean latency at ss      440 ps by sign-off, 5.216 ns (2.891 tt, 1.899 ff)
port skew at ss                        149 ps (clk), 44 ps (reg_clk)
IR drop, worst rail                    0.52% (9.4 mV, VPWR)
power, bench workload                  191.5 mW, 144.4 mW of it the macros
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      99.8% lines, 99.2% branches; 100%, 100% of control
global route overflow                  1,354 gcell edges, closed by the router
=====================================  ==============================

The worst slew at the SRAMs' address pins is 0.422 ns at ss, 0.264 ns at tt
and 0.181 ns at ff (``u_prev_ram0`` ``addr0[5]``, at the end of 565 um of
wire from an ``inv_8``).

The project's own checks ran after sign-off. In this run the soft layout's
own make had built the base's ``1_floorplan.odb`` a second time beside the
base's stages, so after scan shift and the reset checks had run on the
signed-off layout, the floorplan check and the skew report rebuilt the
base's layout from the taps on and read that (fixed in commit f2cd39f). The rebuilt ``12_final.def``
came out byte-identical to the signed-off one (sha256 81162cd6...), as it
also is to the layout of the same commits built by hand before the run. Scan
shift through all 8 chains and its two planted faults, the unknown-after-reset
check of the RTL and the placed netlist and its planted fault, the floorplan
check (40.7% of the core less the macros at placement, west zone 55.8%) and
the known misses (``one_pixel_line``, 1 mismatch) passed. The skew report
failed at ss:

::

    clk  ss_100C_1v60 all  6169  4.965  5.083  5.294  0.329  OVER target
    clk  tt_025C_1v80 all  6169  2.698  2.793  2.955  0.257  within target
    clk  ff_n40C_1v95 all  6169  1.762  1.836  1.935  0.172  within target

Run r15 repeated this run from a clean checkout with the fix.

Soft
----

The soft layout stopped at the detailed route's gate:

::

    ERROR: global route left 2293 gcell edges over capacity, more than 2000

Its timing at global route also missed the gate's -0.25 ns: -0.553 ns at ss,
from ``u_corr.octet_max[3][8]`` to ``u_corr.threshold[11]``, a path of the
base's peak search (each octet's maximum times ``DEPTH``, then the maximum of
the octets) that the drop does not change. The clock is against it: by
``report_checks -format full_clock_expanded`` on r15's soft database
``9_global_route.odb`` (the same as r14's), the launch flop's clock arrives
at 5.845 ns, behind a delay cell of the tree stage's balancing, and the
capture flop's at 4.994 ns, of which 0.387 ns comes back as common path:

::

    0.456    5.582 ^ clock_delay_60817136/X (sky130_fd_sc_hd__clkbuf_16)
    0.001    5.845 ^ u_corr.octet_max[3][8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    0.001   17.115 ^ u_corr.threshold[11]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    0.387   17.142   clock reconvergence pessimism
           -0.553   slack (VIOLATED)

A soft layout from the working tree that became commits babd606 to
4c0cb55, built by hand before this run with the same global-route figures to
the last digit, was carried on past both gates: the router closed the
overflow with no violation, but the ECO's third balancing round spread the
leaves from 5.556 to 6.368 ns, its repair step that followed (641 hold
buffers and 2,651 nets routed again, not timed apart) took setup at ss from
-0.344 to -2.808 ns, and the slew repair rounds ended at -15 ns. The soft revision's last full sign-off is r13's.
