RPR integration notes
=====================

RPR is handed to chip integration as one hard block, ``rpr``, which the
stripe engine places as a macro. Its ports, registers and timing are given in
the interface page and the specification. This page says how the block is
dropped into the stripe engine, lists the views of the block that we hand
over for each revision, and what we read back from them before handing them
over.

Revisions
---------

Two revisions share one slot: the same outline of 2,665.70 x 1,438.88 um,
the same pins in the same order, the same macro placement and grid, and the
same latency. ``base`` replaces a corrected block outright. ``soft`` adds the
final RTL drop, which blends each replaced sample with the original by a
weight from the block's margin and the distance to the block edge
(specification, Edge-softened replacement). ``soft`` reads revision ``0x02``
in ``ID`` and has the ``SOFT`` register at ``0x07``; ``base`` reads ``0x01``.
Take ``base`` unless the picture-quality approval asks for the softened
edges. The design review lists the drop's open findings (H rows), among
them a seam at the edge between two blocks replaced with the same vector.

In release 1.5.2 (run r23) the base is signed off (``SIGNOFF PASS``). The
soft revision is not: sign-off left its own size goal open (29,048 cells
against 29,003), listed in ``signoff/pending``. Its skew is 282 ps at ss,
within the plan's 300. The base's models give a minimum period of
10.766 ns for ``clk`` at ss for the paths inside the block. Sign-off's worst
path of the base at ss (+1.188 ns) starts at the ``stripe_valid`` input,
which the models hold as that port's setup arc. The soft revision's models
give 11.860 ns, the period less sign-off's +0.262 ns on the same layout.

Integration in brief
--------------------

Pins
    Streams in on the west edge (``prev_*`` north, ``stripe_*`` in the
    middle, ``next_*`` south), ``out_*`` on the east edge facing the read
    channel, the register port on the north edge over the west zone, and
    ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the eight scan pairs
    on the south edge. Side pins are on met3, end pins on met2, in the order
    of ``pins.order``.

Clocks
    ``clk`` (82.5 MHz) enters at the middle of the south edge, and
    ``reg_clk`` (27 MHz, asynchronous to it) on the north edge. The mean
    insertion delay of each clock is in the timing models and in the table
    under Timing models. The top's tree must be built to it, and the port
    budgets of the interface page count from the mean arrival.

Power
    ``VPWR`` and ``VGND`` are fed only at the met5 strap ends on the west and
    east edges, where the neighbouring stripe engines continue the straps.
    The block's own static drop, with every SRAM taken as 10 mW, is given in
    the README's table with its run. It is this level's share of the 3% a
    rail, and the drop of the grid above adds to it.

Latency
    Every pixel leaves ``3 * LINE_PERIOD + 112`` cycles after it came in, in
    both revisions, so the chip's delay of sync and on-screen display is the
    same for both.

Resets, scan and registers
    ``rst_n`` resets the core and ``reg_rst_n`` the register port, each
    through its own synchronizer, and each alone leaves the other domain
    running (specification, Resets). ``test_mode`` bypasses both
    synchronizers. Scan has 8 chains, 7 on ``clk`` and 1 on ``reg_clk``,
    shifted at 25 MHz with ``scan_en`` and ``test_mode`` high. The register
    port is a request/acknowledge handshake on ``reg_clk``.

Hand-off views
--------------

``make handoff`` builds the views of one revision from its routed database and
the DEF written beside it, in about 2 minutes at 2 threads, most of it the
extraction of the three corners. The base revision is read from ``build/layout`` and written to
``build/handoff/base``. Another revision names its own folders, as in
``make handoff LAYOUT=build/layout-soft HANDOFF=build/handoff/soft``. The views
are built, never committed, and ``manifest.txt`` records the commit, the
database and the checksum and size of every file.

============================  =========================================================
file                          contents
============================  =========================================================
``rpr.gds``                   the flow's final GDS, pins on the pin and drawing datatypes
``rpr.lef``                   abstract: outline, pins, supply pins, obstructions
``rpr.v``                     netlist without supplies, taps, end caps and fill
``rpr_pg.v``                  netlist of every cell with ``VPWR`` and ``VGND``
``rpr_MODE_CORNER.lib``       timing model of mode ``func`` or ``shift`` at one corner
``rpr_CORNER.spef``           parasitics of one corner
``sdc/``                      the constraints of both modes, as signed off
``pins.order``                the pin order, by edge and group
============================  =========================================================

The corners are the standard cells' ``ss_100C_1v60``, ``tt_025C_1v80`` and
``ff_n40C_1v95``. Their parasitics are extracted by OpenROAD from the final
DEF with the PDK's maximum, nominal and minimum rules, as sign-off does, so
the SPEF files are sign-off's own, net for net. The place-and-route tool's
extraction, which the flow times on, differs from it (see Timing models).

Abstract
^^^^^^^^

Every layer that the block uses, met1 to met5, is blocked over the whole
outline of 2,665.70 x 1,438.88 um, so the top routes nothing across the
block. Signal pins sit on the edges that the pin order gives them: met3 on
the west and east edges, met2 on the north and south edges. The supply pins
are the 10 um ends of the met5 straps at the west and east edges, 52 for
``VPWR`` and 52 for ``VGND``. The block is fed only there, and sign-off's IR
drop of the block assumes exactly these feed points, so the top's met5
straps must continue the block's. They are 3.2 um wide, with ``VPWR``
centred 24.48 um above the bottom edge and ``VGND`` 51.68 um above it, each
net every 54.4 um.

Timing models
^^^^^^^^^^^^^

Each model is one cell, ``rpr``, written from the routed design with its
extracted parasitics, in a session that has only that corner loaded,
because with several corners loaded the timer is known to write the slow
corner's clock-to-output into every model, which hides hold misses at the top. The constraints are the mode's own
without ``set_driving_cell``, which the model would otherwise count into
every input arc. A model holds the setup and hold of each input against its
clock, the clock-to-output of each output as a table over the load, the
block's own clock insertion delay as clock tree path arcs, and the minimum
period of the paths inside the block (10.766 ns for ``clk`` at ss in the
base, with the block's 0.36 ns of uncertainty).

The models are written on the same parasitics as sign-off's, so a model
reads what sign-off reads, apart from the port drive. Before run h4 they were
written on the place-and-route tool's own extraction. That extraction gives
short nets up to a quarter more capacitance than sign-off's and the base's
clock trunk 9% less. The old base models therefore had a minimum period
0.216 ns too long at ss, but their clock insertion delay up to 0.15 ns and
their clock-to-output up to 0.19 ns too early, and their input hold checks
up to 0.19 ns too small. The old soft models (r17) had their clock-to-output
up to 0.28 ns early and their minimum period 37 ps short at tt. Both were
optimistic for a top and are replaced.

The minimum period of each model, built from run r23's layouts (ns), the
same in both modes.

==========================  =======  =======  =======
clock                       ss       tt       ff
==========================  =======  =======  =======
``clk``, base               10.766   5.814    3.763
``reg_clk``, base           5.805    3.103    2.063
``clk``, soft               11.860   6.066    3.939
``reg_clk``, soft           5.994    3.143    2.077
==========================  =======  =======  =======

Release 1.4's models, on r19's layouts, gave 11.897 ns (base) and 10.949 ns
(soft) for ``clk`` at ss. The base's shorter period since comes from the
repair on the global routes, which its trunk's nets now keep (run s7).

When the top times with ideal clocks, the timer takes the block's insertion
delay off its clock pin, so the block's registers sit on the ideal edge
together with the top's. Once the top has its tree, the clock reaches the
block's pin, the model adds the insertion delay, and the top's tree must be
built to it. The mean clock arrival at the registers, by sign-off in run
r23, is (ns):

==================  =======  =======  =======
clock               ss       tt       ff
==================  =======  =======  =======
``clk``, base       4.482    2.497    1.637
``reg_clk``, base   1.471    0.836    0.560
``clk``, soft       4.658    2.589    1.693
``reg_clk``, soft   0.932    0.526    0.358
==================  =======  =======  =======

Note these points when using the models:

* The SRAMs have a typical view only. At ss and ff the models rest on the
  constraints' scaling of that view by the standard cells' own ratio, so
  their figures that involve the SRAMs are estimates.
* A model carries the block's 5% derates in its setup and hold checks and
  in its minimum period, but its delay arcs (clock tree path and
  clock-to-output) are written at nominal delay, with or without the
  derates in the session. The top must derate the ``rpr`` cell's delays as
  its own cells' (``set_timing_derate -early 0.95`` and ``-late 1.05``,
  which leave the checks alone). Without it the outputs read up to
  0.35 ns optimistic at ss (run h4).
* Both resets get a setup arc against their own clock, taken from the
  block's bound of one period. Their assertion is asynchronous all the same.
* ``scan_en``, ``test_mode`` and the eight unused bits of ``reg_wdata`` have
  no arc, since each mode holds the test pins constant and no register reads
  those bits.
* The timer leaves out exceptions given with ``-through`` or ``-to`` when it
  writes a model, such as the one-period bound on ``scan_out``, so those
  arcs can be tighter than the block's own constraints.
* The models have no power or leakage.

``rpr_ports.sdc`` counts the port budgets from the mean clock arrival through
the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which a top that
reads the block's constraints also needs.

What was read back
------------------

``make handoff-readback`` reads each view as an integrator would. It runs
outside CI and takes about 80 to 120 s. On the base revision of release 1.4
(run h3, from r19's layout) every part passed once the read-back top kept a
5 um halo round the block. Before that, ``readback-top`` failed at tt in
both modes, where a clock buffer of the top's own tree stood flush against
the block's edge and its input had no access point. Every part passed again
with the models on sign-off's parasitics (run h4). On the soft revision of
run r17 every part passed, without the halo (``runs/r17-release.rst``), and
again in run h4 with the halo and its views rebuilt from r19's soft layout.
In release 1.5 the views of both revisions were built from run r21's
layouts by ``make handoff`` in the release's checkout and read back there
(``runs/r21-release.rst``): 6 of 6 parts passed for each. In release 1.5.1
they were built again from run r22's layouts in its checkout and read back
with the top's derates (``runs/r22-release.rst``), and again 6 of 6 parts
passed for each. In release 1.5.2 they were built from run r23's layouts in
its checkout and read back in the same way (``runs/r23-release.rst``), with
6 of 6 parts passing for each. The base's results:

==========================  ===================================================  ======
part                        what is read                                         result
==========================  ===================================================  ======
``readback-abstract``       LEF against the die, the pin order and the feed      pass
                            points of sign-off, every metal blocked
``readback-gds``            GDS outline, each LEF pin labelled and drawn         pass
``readback-liberty``        each model alone in the open timer and in Yosys      pass
``readback-top``            LEF and models in a small top, placed, clocked,      pass
                            routed and timed, both modes at three corners
``readback-netlist``        the bench's twelve runs on ``rpr.v``                 pass
``readback-pg-netlist``     the register run on ``rpr_pg.v`` with supplies       pass
==========================  ===================================================  ======

The read-back top has a flop at each data pin of the block, on the clock that
the model relates the pin to, and the place-and-route tool places the block
as a macro with the flops around it. It then builds the top's tree to the
block's insertion delay and routes every net to the block's pins on met1 to
met4, which left no violation and no open net in any of the six runs. The
worst slack at the block's pins with the tree built, in mode ``func``, on
the base's views of run r23:

=======================  ===============  ===============  ===============
pins                     ss setup / hold  tt setup / hold  ff setup / hold
=======================  ===============  ===============  ===============
west stream inputs       5.754 / 1.555    8.598 / 0.802    9.803 / 0.492
register port inputs     34.372 / 1.299   35.533 / 0.590   35.987 / 0.326
``scan_in``              8.042 / 1.667    9.778 / 0.858    10.518 / 0.545
east stream outputs      8.499 / 0.497    10.019 / 0.232   10.639 / 0.121
register port outputs    34.834 / 0.633   35.750 / 0.282   36.080 / 0.167
``scan_out``             8.658 / 0.895    10.145 / 0.408   10.690 / 0.265
=======================  ===============  ===============  ===============

These slacks belong to the read-back top, whose flops sit next to the block's
pins. They show that the arcs are there and consistent, not the budgets that
a real top has, which the specification gives. Since release 1.5.1 the
read-back top derates the model's delays and its own cells' by 5%, as a top
must. On the same layout without the derates (release 1.5's read-back) the
slacks at ss read up to 0.31 ns better in setup at the inputs and 0.56 ns
better in hold at the outputs.

Not read back
^^^^^^^^^^^^^

* There is no top yet, so the models were compared with flat timing of the
  block alone (run h4, by hand). A wrapper holding only the ``rpr`` cell,
  timed in OpenSTA with the 5% derates, and the block flat on sign-off's
  parasitics, both with the same drive, loads and port delays, agree
  within 6 ps on every port group at each corner, setup and hold. The
  models of release 1.4 read input hold and output setup up to 0.14 ns
  optimistic in the same test.
* The models' sessions give sign-off's setup slack at ss (+0.224 ns) but
  not all of its other figures. What still differs comes from the
  constraints without ``set_driving_cell``, because each port then sees an
  ideal edge. The mean ``clk`` arrival is 4.244 ns at ss in the models'
  sessions against sign-off's 4.461 ns, the difference being sign-off's
  buf_2 at the pin and the slower edge it gives the root buffer. The models
  index their clock and input arcs by the slew at the pin, so a top that
  drives ``clk`` and the inputs counts this itself. The sessions' input
  paths read better than sign-off's by the input driver's delay (setup
  +3.691 against +3.604 ns at tt) and the input hold worse, which the arcs
  do not carry. Paths from the falling to the rising edge of ``clk``, such
  as an SRAM's read data in ``shift``, read 0.059 ns under sign-off's at ss,
  because a driver's rise and fall do not cancel. That side is safe.
* The soft revision's views of release 1.2 (run r16) had failed the
  read-back top at tt in both modes with the same error as the base's of
  release 1.4 before the halo (not investigated then). Those built in run h4
  passed all six parts with the halo.
* The top was not given a power grid, so the supply pins were checked only as
  shapes, against the feed points.
* ``rpr_pg.v`` ran one bench run and was not compared with the GDS by LVS.
* The SPEF files were read by the sessions that wrote the models and
  compared with sign-off's net by net (run h4), but not read by a top.
* The ``shift`` models were timed in the top at 40 ns, but no scan shift ran
  through the read-back top.
