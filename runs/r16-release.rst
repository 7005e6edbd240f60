r16: release 1.2, both revisions through sign-off
=================================================

``make -j2 signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit d500194, tagged ``v1.2``, into an empty ``build/``, with an empty
``HOME``; 70 min 13 s. Against r15 it has the halving of long clock nets
taken out (commit a98cbd7), the check that fails a routing stage on a net
without wires (commit e6880e2), and pending rows for the soft layout as it
now stands. The soft layout went through every stage again, so both
revisions were signed off and given the own checks.

Base
----

``SIGNOFF PASS``, 29 checks passed, 5 not applicable. The final DEF is
byte-identical to r14's and r15's (sha256 81162cd6...), and every figure that
sign-off recorded equals r15's but the simulation's run time. The table in
``runs/r15-release.rst`` holds for this run. The own checks passed but the
skew report (329, 257 and 172 ps at ss, tt and ff), as in r15.

Soft
----

``SIGNOFF OPEN``, 27 checks passed, among them ``frozen`` (ports, pins, pin
order and outline against the base), DRC, LVS, antennas, IR drop, clocks,
equivalence and the bench; slack, electrical and goals stood open under
their rows of ``signoff/pending``:

::

    OPEN  slack: setup/func/ss_100C_1v60 -1.7451 ns, u_regather.u_prev_ram2.u_macro/dout1[18]
          to u_regather.u_prev_ram2.rd_data[18]$_DFFE_PP_/D; 5 of 15141 endpoints miss, by 7.459 ns in all
    OPEN  electrical: slew/func/ss_100C_1v60 21 pins over; worst clkbuf_4_0_0_clk/A 0.8443 ns
          capacitance/func/ss_100C_1v60 7 pins over; worst u_regather.u_prev_ram2.u_macro/dout1[15] 57.04 fF (at most 27.56)
    OPEN  goals: synth_cells 30687 (at most 29003)
    SIGNOFF OPEN rpr_soft (not signed off): 27 passed; open: slack, electrical, goals

=====================================  ==============================
figure                                 soft
=====================================  ==============================
global route                           1,887 gcell edges over, +0.059 ns at ss (flow)
cells from synthesis / placed          30,687 / 49,259
cell area, um2                         512,648 (51.4% of the core less the macros; 46.1% placed)
setup slack, func, ss / tt / ff, ns    -1.745 / +1.923 / +3.088
hold slack, func, ss / tt / ff, ns     +0.430 / +0.164 / +0.080
scan shift setup at ss, ns             +12.194
clock skew and mean latency at ss      559 ps by sign-off, 5.777 ns
port skew at ss                        174 ps (clk)
IR drop, worst rail                    0.54% VPWR (9.6 mV)
power, bench workload                  198.8 mW, 144.4 mW of it the macros
DRC, LVS, antennas, router             0, clean, 0, 0
coverage, mutants                      99.8% lines, 99.2% branches; 97%, 100% of control
=====================================  ==============================

The worst path runs from the SRAM's read pin through a chain of 22 small
repair buffers (``max_cap`` and ``wire``, sizes 1 and 2, in the flow's
``timing_final.rpt``), which the
capacitance repair of the placement, the repair stage and each ECO round
lengthened: each new buffer found no room beside the pin in the read
channel, was legalized far from it, and left the pin's load over the SRAM's
27.56 fF limit, so the next round added another. The flow read +0.127 ns at
ss after the ECO's timing repair and -1.847 ns after its two slew repair
rounds. The 21 slew misses at ss are led by the 1.33 mm clock net of the
tree that the halving was for.

The own checks on the soft revision: scan shift through all 8 chains
(7,273 flops) and its two planted faults, the reset checks and their planted
fault, the known misses (``one_pixel_line``) and the bench at ``LAGS`` 32
passed. The floorplan check failed (46.1% of the core less the macros at
placement against 38.2% to 42.2%, west zone 65.0% against 58%), and so did
the skew report:

::

    clk  ss_100C_1v60 all  7216  5.502  5.618  6.046  0.543  OVER target
    clk  tt_025C_1v80 all  7216  2.962  3.068  3.288  0.327  OVER target
    clk  ff_n40C_1v95 all  7216  1.914  2.001  2.144  0.230  within target

Hand-off
--------

After the run, in the same checkout, ``make handoff THREADS=4`` built the
base's views and ``make handoff LAYOUT=build/layout-soft
HANDOFF=build/handoff/soft THREADS=4`` the soft revision's, and
``make handoff-readback`` read each back, the soft one with the variables of
run h2 (its layout, netlist, feed points and bench). Both manifests name
commit d500194 "with uncommitted changes", the ``runs/signoff.csv`` that
``--record`` wrote.

The base's read-back printed exactly r15's result lines: 6 parts passed, 0
failed. The soft revision's: 5 passed, 1 failed. The read-back top failed at
tt in both modes, where its own router found no access point for the input
of one of the top's clock buffers:

::

    read-back top, func at tt_025C_1v80: FAIL, no verdict from the testbench (exit 1)
      | [ERROR DRT-0073] No access point for clkbuf_25_2__f_clk/A (sky130_fd_sc_hd__clkbuf_16).
        1 pins have none (sky130_fd_sc_hd__clkbuf_16/A N: 1). Fixed metal, fill, blockages,
        neighbours or the die's edge shut them in.
    read-back top, shift at tt_025C_1v80: FAIL (the same)
    5 passed, 1 failed

The buffer belongs to the read-back top's tree, which is built to the soft
model's insertion delay, not to the block; why its pin was shut in was not
investigated, and the failure stands. The top at ss and ff, the abstract, the
GDS, the models in the open timer and in Yosys, the bench's twelve runs on
the soft netlist and the register run with supplies passed.

The soft models' sessions read setup -1.956 / +1.819 / +3.027 ns and hold
+0.457 / +0.183 / +0.089 ns at ss / tt / ff in ``func``, and a minimum period
of 16.083 ns for ``clk`` at ss.
