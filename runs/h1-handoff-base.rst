h1: hand-off views of the base revision, read back
===================================================

Stage reached: the hand-off views of the base revision and their read-back.
The layout was rebuilt from commit d3f3d80 with ``make layout-final
LAYOUT_THREADS=4 THREADS=4`` (about 3 minutes), and the views and the
read-back came from the commits that added them (``make handoff``, 30 s;
``make handoff-readback``, 80 s; both at 4 threads).

To tie the views to the signed-off layout, sign-off's timing alone ran on
the same build (``signoff run signoff/rpr.toml --only slack``, 159 s)::

    PASS  slack        42 of 42 items passed, 159 s
    figures: period_ns=12.121 setup_slack_ns=0.49323 hold_slack_ns=0.022711

Both figures equal r05's, so the views come from the layout that passed
sign-off there. The whole sign-off did not run on this build.

Each timing model was written in a session of its own corner. The slack of
the block in those sessions, and the mean clock arrival at its registers:

================  =============  =============  =============
figure            ss             tt             ff
================  =============  =============  =============
func setup        +0.336 ns      +3.759 ns      +4.487 ns
func hold         +0.179 ns      +0.094 ns      +0.051 ns
shift setup       +17.564 ns     +18.535 ns     +18.776 ns
shift hold        +0.179 ns      +0.094 ns      +0.056 ns
clk arrival       4.591 ns       2.512 ns       1.664 ns
reg_clk arrival   0.867 ns       0.491 ns       0.333 ns
================  =============  =============  =============

These come from the flow's own extraction and timer, and differ from
sign-off's in two places. Setup at ss reads 0.157 ns worse than sign-off's
+0.493 ns, so the models' minimum period for ``clk`` (11.785 ns) is that
much pessimistic. Hold at ff reads +0.051 ns against sign-off's +0.023 ns.
Sign-off's worst hold path runs from ``u_regather.stripe_hold[1][14]`` into
the SRAM ``u_regather.u_stripe_ram1``, inside the block, so it is in no model.
Both differences stay unexplained.

In the read-back every part passed: the abstract against the die, the pin
order and sign-off's 108 feed points, the GDS labels and pin shapes, each of
the six models in the open timer and in Yosys, the top at three corners in
both modes (routed with no violation, all slacks positive with the top's tree
built), the bench's twelve runs on the netlist and the register run on the
netlist with supplies. ``doc/integration.rst`` gives the slacks.

A second build of the views, from a hard-linked copy of the layout folder,
gave the same LEF, netlists, models and SPEF byte for byte. The SPEF of ss from the
hand-off differs from the flow's own ``rpr_final_slow.spef`` on about 3,000
of its 2 million lines (coupling values of some nets), though both use the
same rules on the same database. Sign-off extracts its own, so this does not
touch its figures, but which of the two is nearer is not known.

The guard on the models' constraints, which fails the build where a
``set_driving_cell`` survives the filter, was seen to fail on a test file
with the command indented.

Not run: the whole sign-off on this build, LVS of the netlist with supplies,
and any view of the ``soft`` revision.
