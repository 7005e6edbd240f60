RPR verification
================

RPR is checked at its ports by one self-checking testbench, ``rpr_tb``. It
holds the block once, as ``dut``, with its default parameters, and plays test
cases that the reference model writes. Each case gives the register settings,
the three west streams cycle by cycle and the east stream that must come out.
The bench drives the streams, compares every output in every cycle, and works
the register port through its four-phase handshake. Nothing inside ``dut`` is
looked at, so the same bench runs on the RTL and on netlists.

Testbench
---------

=======================  =====================================================
file                     contents
=======================  =====================================================
``tb/rpr_tb_pkg.sv``     register map, reset values, case records and error log
``tb/rpr_tb_stream.sv``  case reader, stream drivers and output checker
``tb/rpr_tb_host.sv``    register-port host and handshake monitor
``tb/rpr_tb.sv``         clocks, resets, the block and the runs
=======================  =====================================================

The package is compiled first and the top last.

``clk`` runs at the period given by ``+period_ns`` (12.121 ns), split into
whole picoseconds so that the period is exact. ``reg_clk`` runs at 37.037 ns
and starts 5.3 ns late, so the two clocks drift against each other through
every run. Both resets start high and fall 1 ns into the run, so asynchronous
resets see an edge also in a simulator whose variables start at 0. The port
reset is released first. The core stays in reset for four more ``reg_clk``
cycles, so ``STATUS.CORE_RESET`` must read 1 at the first access.
``scan_en`` and ``scan_in`` stay at 0, and so does ``test_mode`` except in
the test-mode reset pulse of the ``core_reset`` run.

Cycle numbers
^^^^^^^^^^^^^

Case cycle ``n`` is the ``clk`` cycle in which a value stands on the pins. An
input of cycle ``n`` is sampled by the rising edge that ends it, and an output
of cycle ``n`` is driven by the rising edge that starts it. So a block with one
register from input to output has a latency of one cycle. The bench drives the
inputs of cycle ``n`` and reads its outputs on the falling edge inside it,
where neither can race a rising edge. Cycle 0 is the first falling edge after
the bench has programmed the registers and read back ``CTRL.ENABLE`` as 1.

The register host also works on falling edges, of ``reg_clk``. It raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, waits for
``reg_ack``, takes ``reg_rdata``, drops ``reg_req`` and waits for ``reg_ack`` to
fall. Every wait gives up after 256 ``reg_clk`` cycles and counts an error.
While no request is up, direction, address and write data carry random values,
because the port must work from what it captured.

Test cases
----------

A case is a folder ``tests/cases/<case>/`` of five text files written by the
reference model's generator. Lines that start with ``#`` and blank lines are
skipped. Numbers are decimal, pixels and vectors hexadecimal.

===========  =================================================================
file         one line for
===========  =================================================================
config.txt   each setting: ``lags``, ``line_length``, ``line_period``,
             ``frame_lines``, ``contrast_min``, ``depth``, ``vote_min``, ``p``,
             ``d`` and ``cycles``, the last cycle of the case
stripe.txt   each valid stripe cycle: ``cycle sof sol pixel vector phase``
prev.txt     each valid previous-frame cycle: ``cycle sof sol pixel``
next.txt     each valid next-frame cycle, as ``prev.txt``
expect.txt   each output cycle with ``out_valid`` high:
             ``out_cycle in_cycle sof sol pixel vector replaced mask``
===========  =================================================================

``in_cycle`` is the cycle at which the source pixel came in, or -1 for a
column that never came in (the missing end of a short line). The mask says
which of pixel (bit 0), vector (bit 1) and replaced (bit 2) are compared, and
bit 3 marks a line at risk (below). ``sof`` and ``sol`` are always compared.

The bench refuses a case that it cannot read whole. It checks that ``p`` is
112, that ``d`` is ``3 * line_period + p``, that the cycles in each file rise,
that nothing is driven or expected after ``cycles``, and that
``out_cycle - in_cycle`` is ``d`` on every expected line with ``in_cycle`` at 0
or above. A missing file or key fails the run.

Checks
------

Output stream
^^^^^^^^^^^^^

In every cycle of a case the bench compares the east stream with
``expect.txt``:

* ``out_valid`` is 1 exactly in the listed cycles and 0 in all others,
* ``out_sof`` and ``out_sol`` match on every listed cycle,
* ``out_pixel``, ``out_vector`` and ``out_replaced`` match where the mask asks,
* every ``out_*`` output is 0 in every cycle with ``out_valid`` low.

All comparisons use ``!==``, so an unknown value fails. Between cases, and
before the first, the outputs must also stay at 0. Each mismatching cycle
counts once, and the first twelve are printed with the cycle, the field, the
expected value and the value seen.

Inputs that are not valid carry random values, ``sof``, ``sol``, the stripe's
vector and the phase included, because the block must read them only with
their valid. A block whose first column is missing from its fourth line takes
its vector from an earlier line of its block row, so a vector latched from the
pins without ``stripe_valid`` shows as a random value on ``out_vector``.

Lost lines
^^^^^^^^^^

The stripe delay and both reference strips hold ``N`` lines, 8, 7 or 6 by
``LINE_LENGTH`` (specification, Broken lines). A line is lost where the last
stored line of its slot or of the next slot still waits for its output, and a
row's references are kept out where a line that reads the slot's old row can
still use it. Lines that each move by less than ``P`` never meet either, so
the model expects their cases in full and the bench wants ``STATUS.OVERRUN``
clear. Only where lines move by ``P`` or more does the model mark lines at
risk, with bit 3 of the mask on each of their outputs: a lost line, the lines
that read a row that is or may be kept out, and the lines that hold the
slot's old row. The bench takes one of three outcomes for each output of such
a line:

* the expected output, as for any other line,
* nothing: ``out_valid`` and every other output at 0, the line lost,
* the line unchanged: ``out_replaced`` 0 and the stripe's own pixel with the
  vector that came with it, where the column came in at all.

Anything else is a mismatch. The second and third count as lost. An output
that does not come out pairs with nothing for the latency figure. After every case of a plain case
run the bench reads ``STATUS.OVERRUN``: it must be set where an output was
lost or unchanged, and clear where the case has no line at risk. Where lines
were at risk and all left as expected the bit is not checked, because a row's
references can be lost without a visible change.

The specification does not say in which cycle the old row's readers are
judged, so the model judges them at the new line's ``sol`` and widens that by
two cycles each way. It counts a reader that is being output whatever its
reference rows, and takes a line that reads the new row as one that can be
replaced until a breach of its block row has come. Each of these choices can
only add lines at risk.

The model's tests hold it to the specification's claim for moves below ``P``.
They play every ``LINE_LENGTH`` from 16 to 512 at the shortest
``LINE_PERIOD`` that the registers allow and at 48 cycles more, with runs of
one to fifteen lines early by 56 to 111 cycles or late by 111, and 100 random
patterns of moves up to 111 cycles either way. Each pattern runs in two
frames, the second as soon after the first as the rules allow, in both
revisions. No line may be lost, no row kept from a line that can use it,
``OVERRUN`` set or line marked. With the model held to six slots the test
failed on its first pattern (``L`` 16, ``T`` 256, rows 1 to 4 each 111 cycles
early, row 5 lost). With breaches ignored, so that every line can be
replaced, it failed at ``L`` 144 and ``T`` 256 with rows 1 to 8 each 111
cycles early, where row 8 comes while line 1, which reads row 0, is still
being output. Neither change was kept.

The check was seen to fail on wrong expected outputs. As first written, with
three expected pixels of row 9 of ``overrun_early`` changed, it gave ``3
outputs of lines that may be lost did not leave as expected`` and
``STATUS.OVERRUN: register 06 read 00000007, expected 00000008 under mask
00000008``. In its present form it failed 208 outputs of ``overrun_cut`` whose
expected outputs came from a model that still gave a lost line's vector to a
block.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

Output pixels are paired with the lines of ``expect.txt`` in order, whatever
their cycle, and for each pair with a known ``in_cycle`` the bench takes
``out_cycle - in_cycle - 3 * line_period``. This must be the same for every
pixel of the run, or the run fails. Because the pairing does not use the
expected cycle, a latency that is off by a constant is still measured, and
the cycle check fails on it as well. Every run that plays a case prints the
value as

::

    FIGURE latency_excess_cycles 112

The specification's limit on it is 128, and sign-off also requires that it be
equal in all runs.

The workload run prints the output pixels over the stripe cycles with valid,
which must be 1 for one pixel per cycle:

::

    FIGURE pixels_per_cycle 1.0000

Register port
^^^^^^^^^^^^^

A monitor samples the port on every falling edge of ``reg_clk`` and counts an
error when:

* ``reg_ack`` rises while ``rst_n`` is asserted (this one is watched on the edge
  itself),
* ``reg_ack`` rises with no request outstanding,
* ``reg_ack`` falls while ``reg_req`` is still high, outside a port reset,
* ``reg_ack`` is high while ``reg_rst_n`` is asserted,
* ``reg_rdata`` is not 0 while no read is acknowledged,
* ``reg_ack`` is unknown.

The host counts the rises of ``reg_ack`` between raising a request and seeing
the acknowledge fall, and that count must be exactly one. A request that a
port reset drops is written off. An acknowledge that comes for it later then
falls on the next request, which fails its count or its read data.

Runs
----

Each run is one simulation with ``+test=NAME``. The first nine play the case
of the same name after a clean power-up. Six of them then play further cases
(second table). Each further case is loaded, the registers are programmed and
the block is enabled again, with no reset in between, so the outputs must stay
at 0 from the end of one case to the first output of the next. After each case
of these runs the bench reads ``STATUS.OVERRUN`` as described under Lost lines.

=============  ================================================================
run            what it adds
=============  ================================================================
workload       two frames of 16 lines at ``L`` 512 and ``T`` 576, textures and
               noise mixed, and the throughput figure and activity for power
edges          period-20 textures in blocks 1 and 30 with aliased vectors
short_line     ``L`` 16, the shortest line, where no lag can be a candidate
reference      reference rows at the earliest and latest times in their windows,
               and one row a cycle outside its window in each stream
phase          phases 0, 6, 16 and 26 with vertical components at and beyond
               the reach of the strips
saturate       ``VOTE_MIN`` 63 with blocks whose 64 pixels all vote one lag
line_timing    stripe lines early and late, short, overlong and stray, and a
               line cut after 40 pixels by the next, so the two leave back to
               back
frame_edge     vertical components in the top and bottom block rows against
               ``FRAME_LINES``
boundary       the longest line, with textures at both stripe edges, so the
               vote weights of columns ``F`` and ``G`` count
core_reset     ``rst_n`` alone, in mid-traffic and in each handshake phase,
               and a pulse shorter than a ``clk`` period in test mode
port_reset     ``reg_rst_n`` alone in each handshake phase while a case runs
registers      reset values, read-back, read-only and reserved addresses, W1C
=============  ================================================================

===================  ===========  ==================================================
case                 played by    what it adds
===================  ===========  ==================================================
short_line_32        short_line   ``L`` 32, the shortest line with periods, and
                                  block 0 replaced in block row 1
short_fourth_vector  short_line   fourth lines that drop ``stripe_valid`` after 20,
                                  45 and 100 pixels: the blocks past the drop take
                                  the vector of the last line of their block row
                                  that holds them, as output and as upper neighbour
unseen_blocks        short_line   every line of a block row stops after 20 or 40
                                  pixels, so the blocks past it leave with vector 0
                                  and not with what the same bank kept from an
                                  earlier block row or the frame before
edge_periods         short_line   period 8 on the left half of each line and 5 on
                                  the right, so block 0's peak shows if the last
                                  block's counts run on into it
late_last_pixel      short_line   a next-frame row that pauses ahead of its last
                                  pixel, which then comes after its window has
                                  closed, so lines 3 to 6 pass unchanged
early_reference      short_line   a previous-frame row that starts before its window
                                  opens, is not taken and leaves the row before it
                                  as it came
reference_gaps       reference    ``L`` 512 with block 0 replaced from column 0 of
                                  the previous frame, previous rows early in their
                                  windows so that idle cycles follow them, a
                                  previous row that pauses, a row of each stream
                                  that stops one pixel short, and block 0 of the
                                  bottom block row one row out of reach
overrun_cut          reference    a line 68 cycles early that cuts the one before,
                                  and four more 5 cycles apart, so eight lines wait
                                  for their outputs at once
overrun_early        reference    rows 5 to 10 each 111 cycles early, less than
                                  ``P``, so seven lines start within ``D``
vote_ties            saturate     blocks whose two strongest lags tie or differ by
                                  one, with odd and even counts, at every level of
                                  the peak search, and blocks whose highest count is
                                  ``VOTE_MIN`` or one less
detect_edge          saturate     square waves whose contrast is exactly
                                  ``CONTRAST_MIN``, and ``DEPTH`` 0, so that only a
                                  sum of exactly 0 is deep
vote_empty           saturate     ``VOTE_MIN`` 0, with flat blocks that cast no vote
                                  and carry vectors one or two off their neighbours,
                                  which must leave as they came
tall_frame           frame_edge   a whole frame of 1032 lines at ``L`` 32 and ``T``
                                  256, with replaced blocks in block rows 1, 2, 100,
                                  256 and 257, a previous row a cycle early under
                                  block row 2, and block 0 of the bottom block row
                                  out of reach
frame_4092           frame_edge   ``FRAME_LINES`` 4092 at ``L`` 48 and ``T`` 256,
                                  with decisions at line 2048, whose block row takes
                                  the one above as its upper neighbour, and in the
                                  last block row
far_blocks           frame_edge   ``L`` 512, blocks 25 and 27 of block row 1 decided
                                  differently, each way round in one frame
upper_step           frame_edge   blocks 11 and 20 replaced a period down, and the
                                  blocks below them replaced at the true vector only
                                  through their corrected upper neighbours
double_cut           line_timing  a line cut short by a new line that is itself cut
                                  after 6 pixels, so three lines wait on the output
                                  at once
block_cut            line_timing  as ``double_cut``, with the first cut one pixel
                                  into block 2, so that the decision of block 2 and
                                  that of the next line's block 0 follow each other
                                  on the output
one_pixel_line       line_timing  as ``double_cut``, with the second line cut after
                                  a single pixel, which must leave as its own
few_pixel_cut        line_timing  row 5 cut by row 6 after 1, 2, 3 and 4 pixels, one
                                  frame each
late_fourth_line     line_timing  block row 0's fourth line 80 cycles late, alone
                                  and after a second and third line 40 late each:
                                  the first line leaves with each block's own
                                  incoming vector
early_lines          line_timing  rows 9 to 11 each 80 cycles early, while row 7
                                  still leaves with block row 1's decisions
early_lines_176      line_timing  as ``early_lines`` at ``L`` 176: block row 3, at
                                  its times, is replaced
early_five           line_timing  ``L`` 192, rows 4 to 8 each 83 cycles early and
                                  each cutting the one before: row 8, a block row's
                                  first line, leaves unchanged
early_five_144       line_timing  as ``early_five`` at ``L`` 144, where no line is
                                  cut
early_run            line_timing  ``L`` 192, rows 5 to 10 each 111 cycles early and
                                  cut after 145 pixels, so seven lines wait at once:
                                  none is lost, and block row 3 is replaced
early_run_400        line_timing  ``L`` 256 and ``T`` 400, rows 7 to 11 each 111
                                  cycles early: row 12 comes while row 7 is output,
                                  and block row 3 is replaced
fourth_line_cut      boundary     ``L`` 256 and ``T`` 320, fourth lines cut by a
                                  ``sol`` 70 to 108 cycles early: the blocks before
                                  each cut keep their decisions
early_fourth_cut     boundary     ``L`` 224, fourth lines cut after 212 and 190
                                  pixels by a ``sol`` 76 and 98 cycles early, before
                                  the last blocks' look-ahead has run
early_after_fourth   boundary     a ``sol`` 64 and 50 cycles early, right after a
                                  fourth line's last pixel: every block of the block
                                  row before keeps its decision
soften_overlap       boundary     soft revision only: six block columns, no upper
                                  side of an overlap block softened, and block 5's
                                  side towards block 4 compared
===================  ===========  ==================================================

Exact ties are rare in natural textures, so the generator builds
``vote_ties``. Around each target block it draws lines that hold one texture,
the other, or a split between them, and keeps four whose counts in the block
stand as the table asks. The square waves of ``detect_edge`` step by exactly
100, so every sum is a multiple of 100 and the contrast is 1600 wherever the
window lies inside one wave.

Of the further cases, ``short_fourth_vector``, ``overrun_cut``,
``overrun_early``, ``frame_4092``, ``one_pixel_line``, ``few_pixel_cut``,
``late_fourth_line``, ``early_lines``, ``early_lines_176``, ``early_five``,
``early_five_144``, ``early_run``, ``early_run_400``, ``fourth_line_cut``,
``early_fourth_cut`` and ``early_after_fourth``, and ``soften_overlap`` in the
soft revision, also run alone under their own ``+test`` name after a
power-up. The others run only inside their run.

Cases of the line store and the line timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each of these cases was written to fail on the RTL of both revisions as it
stood before the block table got a bank per block-row parity, the stripe
slots their checks, the correlation room for a second line, the rows 12 bits
and the soft revision its overlap sides. Played alone with the bench that
first took them, they gave these output mismatches:

===================  =====  =====
case                 base   soft
===================  =====  =====
late_fourth_line     256    256
short_fourth_vector  896    896
soften_overlap       --     40
few_pixel_cut        10     10
early_fourth_cut     466    466
early_after_fourth   256    320
early_lines          144    144
overrun_cut          678    678
overrun_early        468    388
frame_4092           384    384
===================  =====  =====

The expected outputs of ``overrun_cut`` and ``overrun_early`` have changed
since, with the model's slot rules (see Cases of the stripe slots).
``one_pixel_line`` and ``fourth_line_cut`` were known
misses until then. ``one_pixel_line`` failed with one mismatch, row 5's pixel
leaving as a copy of row 6's first one, and ``fourth_line_cut`` with 652
(base) and 716 (soft), every block from the first whose look-ahead reaches
the cut leaving with the decision of the block above.

Six cases were written for mutants that sign-off's mutant check kept alive on
the new RTL. Each was seen to fail its run on a copy of the RTL with the
mutant, and passes on the RTL of both revisions:

===============  ==============================================  ==========  ==========
case             mutant                                          run         mismatches
===============  ==============================================  ==========  ==========
unseen_blocks    the row's first line kept from clearing the     short_line  704
                 table (``row_start`` stuck at 0)
edge_periods     bit 0 of ``FIRST_OUT_STEP`` inverted in         short_line  128
                 ``emit``, so the first emitted step is one
                 later
far_blocks       ``write_block[1]`` stuck at 0 in the decision   frame_edge  192
                 gate of bank 1, entry 25
upper_step       bit 4 of the upper step of block 20, and of     frame_edge  128 each
                 block 11, stuck at 0
late_last_pixel  the next stream's done taken without a valid    short_line  176
                 pixel
early_reference  ``prev_wr_valid`` stuck at 1                    short_line  64 (39
                                                                             soft)
===============  ==============================================  ==========  ==========

Cases of the stripe slots
^^^^^^^^^^^^^^^^^^^^^^^^^

The stripe delay and the strips first had six slots, and a row's references
were kept out while the line of the next slot waited or a line of a slot
beside it was output, whether or not those lines could be replaced. Five
cases test the ``N`` slots of the specification's Broken lines. Each is one
frame of 16 lines at phase 16 and ``VOTE_MIN`` 2, with most blocks aliased,
and every line moves by less than ``P``. So every output is expected in full
and ``OVERRUN`` must stay clear. A reference window shorter than ``L``, where
a line is cut, takes only the pixels that fit, and the lines that need that
row pass unchanged.

Each case was run alone on the RTL of commit e5ee96a, the last with six
slots, in a checkout of that commit with the bench and case files of this
change, built in Verilator as sign-off builds it. Both revisions failed as
below, and in every case ``STATUS.OVERRUN`` read set. Where a line was lost,
the latency check also failed (for example ``latency less 3T varies from 112
to 483 cycles`` in ``early_run``).

===============  ================================================  =====  =====
case             outputs that mismatched                           base   soft
===============  ================================================  =====  =====
early_run        rows 8 and 10 lost, row 12 unchanged               385    385
early_five       row 8 lost                                         192    192
early_five_144   row 8 lost, and in the base row 3 unchanged        256    144
early_lines_176  rows 12 to 14 unchanged                            144    144
early_run_400    rows 12 and 13 unchanged                           160    160
===============  ================================================  =====  =====

The model's new rules also changed the expected outputs of five cases whose
lines move by ``P`` or more. ``double_cut``, ``block_cut`` and
``one_pixel_line`` no longer have lines at risk, and on e5ee96a each failed
on ``OVERRUN`` alone. ``overrun_early`` has none either and failed with 337
mismatches, rows 8 and 10 lost. ``overrun_cut`` keeps rows 9 to 15 at risk,
since rows 11 to 14 find the line of the next slot waiting. It failed with
10 mismatches, in row 10, which that RTL lost and the new rules store, and in
the first cycles of row 11, where row 10's missing columns are due.
Sign-off's ``design`` and ``bench`` on that checkout failed the runs
``line_timing`` (1,137 output mismatches and 9 other errors in the base,
1,025 and 9 in soft) and ``reference`` (347 and 2 in both), and passed the
other ten. ``line_timing`` took 2.6 s.

Core reset
^^^^^^^^^^

The run programs case ``reset_a`` and plays it. Near the middle of its output
the host raises a read of ``LINE_PERIOD``, and one ``reg_clk`` cycle later,
with the read still waiting, ``rst_n`` is asserted just after a ``clk`` edge.
The outputs must match the case up to that cycle and stay at 0 from then on,
through the rest of ``reset_a``, which is still driven. After eight
``reg_clk`` cycles the reset is released. The waiting read must then get
exactly one acknowledge and the reset value 611, because it is made again once
the core is out of reset. ``STATUS.CORE_RESET`` must read 1 and clear when 1
is written to it, and every register must read its reset value.

Two more resets follow in the same run:

* A write of 8 to ``FRAME_LINES`` is acknowledged, and the reset comes while
  ``reg_req`` is still high. The host drops the request two cycles into the
  reset. Since the acknowledge was counted, the write was made and then
  cleared, so a read of ``FRAME_LINES`` raised in the cycle of the release must
  return 1080.
* A read of ``ID`` is acknowledged and its request dropped, and the reset
  comes before ``reg_ack`` falls. A read of ``STATUS`` raised in the cycle of
  the release must show ``CORE_RESET``.

Each reset checks at its start that the handshake really was in the intended
phase. At the end the run reprograms the block, enables it and plays case
``reset_b``, which must match in full.

Test-mode reset pulse
^^^^^^^^^^^^^^^^^^^^^

The run then raises ``test_mode``, with ``scan_en`` still low, so ``rst_n``
reaches the core without its synchronizer. It programs and plays ``reset_a``
again, and near the middle of its output ``rst_n`` falls 1 ns after a rising
edge of ``clk`` and rises half a period later, before the next rising edge.
The outputs must stay at 0 from that cycle on for ``D + T`` cycles (1,136 at
``T`` 256), which is longer than any pixel inside the pipeline at the pulse
needs to leave. ``CORE_RESET`` must read 1 and clear, and every register must
read its reset value. The block is then reprogrammed and enabled, still in
test mode, and ``reset_b`` must match in full. ``+test=test_mode_reset`` plays
this part alone, after a power-up.

Port reset
^^^^^^^^^^

The run plays case ``reset_a`` in full while the host keeps the port busy with
reads of ``ID``, ``LINE_PERIOD`` and ``STATUS`` and writes that leave the
frame's configuration as it is (``CTRL`` and ``LINE_PERIOD`` with the values
already programmed, and a write of 0 to ``STATUS``). At a quarter, half and
three quarters of the case, ``reg_rst_n`` is asserted alone for four
``reg_clk`` cycles with a read waiting, with a write acknowledged and its
request high, and with a read acknowledged and its request dropped. The host
drops its request with the reset, as a host in the same reset domain would.
In the cycle of each release it raises a read of ``ID``, which must get
exactly one acknowledge and the right value, and ``CORE_RESET`` must then read
0. The video must match in full.

Registers
^^^^^^^^^

The run reads every register after power-up, then writes all ones, all zeros
and both alternating patterns to each writable register and reads them back
through the masks below. It writes ``ID`` and the unused bits of ``STATUS``
and reads them unchanged, and checks that ``LINE_LENGTH`` reads back 16, 480
and 512 as written and 16 after 31. Sixteen unlisted addresses (``0x07`` to
``0xff``, among them ``0x81`` to ``0x86``, which alias the real registers in
their low bits) are written with ones and must read 0, and every register must
keep its value through these writes. ``ID`` must read ``0x5250`` in bits 31:16,
the ``lags`` of the workload case in bits 15:8 and 1 in bits 7:0.

================  ==============  ==========
register          read mask       reset
================  ==============  ==========
``CTRL``          ``0x00000001``  0
``LINE_LENGTH``   ``0x000003f0``  ``0x200``
``LINE_PERIOD``   ``0x00001fff``  611
``FRAME_LINES``   ``0x00000fff``  1080
``DETECT``        ``0x3f0f0fff``  ``0x10040080``
``STATUS``        ``0x8000000f``  0
================  ==============  ==========

For the core's ``STATUS`` bits the bench builds a frame of its own with
``LINE_LENGTH`` 64, ``LINE_PERIOD`` 256 and ``FRAME_LINES`` 4. Row 2 comes five
cycles late and row 3 a line period after it, and row 0 of both references
starts a few cycles before its window closes, so that its last pixels fall
after the close. All four lines must come out unchanged, ``d`` cycles after
they came in, with their incoming vectors and ``out_replaced`` low.
``STATUS`` must then read ``0x7``. Writing 0 must change nothing, writing 1 to
each bit must clear that bit alone, and writing 1 to bits that are already
clear must not set them.

Running
-------

The bench builds in Verilator with ``--binary --timing``, as sign-off builds
it, together with the RTL, the SRAM models in ``tb/models/`` and the PDK's
model of ``sky130_fd_sc_hd__sdlclkp``, read as a library with ``FUNCTIONAL``
and an empty ``UNIT_DELAY`` defined. Sign-off runs it from the project's root
once for each entry of the bench's plusargs, and adds ``+period_ns`` last. The
bench also runs in the four-state simulator with the same files. Each run
prints its simulated time and ends with ``BENCH PASS``, or with ``BENCH FAIL``
and the number of output mismatches and other errors. A global watchdog ends
a run that is still going 0.4 ms of simulated time after the cycles its
cases need. Most of the bench's time goes to ``frame_edge``, with its frames of
1032 and 4092 lines: in a Verilator run of the base, two runs at a time, it
took 18.6 s of the twelve runs' 24 s.

Checks beside the bench
-----------------------

Sign-off runs the bench on the RTL and on both netlists. The project's own
checks cover what it does not.

=========================  =============================================  ==========================
target                     what it checks                                 seen to fail on
=========================  =============================================  ==========================
``make scan-shift``        a pseudo-random pattern through all 8 chains   ``scan-shift-fault``: one
                           of the placed netlist, in ``shift`` at 40 ns,  link cut, two flops
                           compared at ``scan_out`` and in every flop     swapped
``make reset-x``           a four-state run from all-X, on the RTL and    ``reset-x-fault``:
                           the placed netlist: no control output and no   ``out_valid`` without its
                           read data unknown after reset                  reset
``make floorplan-check``   utilization, zone densities, pin sides and     a DEF with a macro turned,
                           order, macro orientation, chains, layers       a pin moved, a link cut
``make skew``              clock skew and insertion delay at ss, tt and   (a report against the
                           ff, over registers and macro clock pins        300 ps target)
``make variant-bench``     the bench with the block at ``LAGS`` 32, on    the vote unit before F3,
                           the cases that ``LAGS`` 40 cannot reach        which counted column 24
                                                                          17 times
``make pair-check``        the soft bench with a check bound into         ``pair-check-fault``: the
                           ``rpr_corr``: no two neighbouring lags both    left half of the candidate
                           candidates, in every cycle of every run        test non-strict
``make reset-probes``      ``core_reset_read`` and ``port_reset_write``   the register port before
                           on the RTL, with single register-port clears   its mends: 15 of 40 reset
                           held back (``soft-reset-probes`` on the soft   times, and 8 errors
                           RTL)
=========================  =============================================  ==========================

Latency and its constancy across runs are sign-off goals on the bench's
figures, so they need no script of their own.

Reset probes
^^^^^^^^^^^^

Two runs look at the register port's reset hazards, which a bench at the
ports cannot show, since in simulation a reset clears all its flops at once.
``core_reset_read`` and ``port_reset_write`` force names inside the block, so
they build only with ``RPR_TB_RESET_PROBES`` defined, and without it they fail
at once and say why. They run on the RTL alone. They are not among sign-off's
runs, which number twelve, the most it allows, and may not reach inside the
design. ``make reset-probes`` builds the bench so under ``build/probes`` and
plays both, and ``make soft-reset-probes`` does the same with the soft RTL
under ``build/probes-soft``. A probe passes with exit 0, one ``BENCH PASS``
and no simulator error. Both targets run in ``make ci``, and
``reset-probes`` is one of the own checks of ``make signoff`` for each
revision.

``core_reset_read`` reads ``LINE_PERIOD``, programmed to 1100. Once the core
has acknowledged the read and the ``reg_clk`` side has sampled the
acknowledge, ``rst_n`` falls 0.05 to 3.95 ns before a ``clk`` edge, in 40
steps of 0.1 ns. The clears of ``core_ready`` and of the request
synchronizer's last flop are held back by 1.5 and 3.0 ns, so a ``clk`` edge
can come while the acknowledge is already clear and the other two are still
set. The read must return 1100 with one acknowledge, and ``CORE_RESET`` must
be set and clear.

``port_reset_write`` has the host write ``FRAME_LINES`` from 1080 to 540, and
``reg_rst_n`` falls 0.05 to 12.05 ns before the ``clk`` edge that ends the
cycle in which the core makes the write, 61 times 0.2 ns apart.
``FRAME_LINES``, read in the cycle of the release, must be 1080 or 540. After a
frame that sets the three timing bits of ``STATUS``, a W1C of those bits is
cut the same way at 15 reset times, and they must read all set or all clear.
The simulator has no setup time, so a mix of old and new bits never shows by
itself. The run therefore also watches the write enable and counts an error
where it moves between ``clk`` edges less than 0.5 ns before the next one.

Built on the register port before its mends, both probes failed in the base
and the soft revision alike: ``core_reset_read: 15 of 40 reset times failed``,
each of the 15 reading 611, and ``port_reset_write`` with ``BENCH FAIL: 0
output mismatches, 8 other errors``, 3 of the ``FRAME_LINES`` writes and 5 of
the ``STATUS`` clears, all at reset times below 0.5 ns.

Cases at LAGS 32
^^^^^^^^^^^^^^^^

Where ``L = 16 + LAGS``, columns ``F`` and ``G`` of the vote are one column.
With ``L`` a multiple of 16 that needs ``LAGS`` 32, and sign-off's bench holds
the block at its default of 40, so the case ``boundary_48`` (``L`` 48) is
generated at ``LAGS`` 32 whatever the others use. Its block row 0 has three
textured lines, which give block 1 a count of 48, one below its ``VOTE_MIN``
of 49, and block row 1 has four. ``make variant-bench`` copies the bench top
to ``build/variant`` with the one ``rpr`` instance set to ``LAGS`` 32, builds
it in Verilator like the known misses, and fails unless every listed case ends
in ``BENCH PASS``. It runs in CI after the model's tests. Sign-off's coverage
and mutant checks do not see this build, so the branch of the vote unit for
``F = G`` counts as not covered there.

Known misses
------------

A case that the RTL fails stays in the project as a known miss. It is played
outside the twelve runs, so that sign-off judges the bench on runs that must
pass. ``make known-misses`` builds the bench with the RTL in Verilator under
``build/misses``, plays each listed miss at the ``clk`` period and prints one
line per case, ``MISS`` with its count and first mismatch or ``FIXED`` where
it passes now. The target reports and does not gate: it fails only when the
bench does not build or a run ends without a clean verdict.

There are no known misses now. The list is empty, and ``make known-misses``
prints ``known misses: none listed`` without building the bench, in both
revisions. The former misses ``double_cut``, ``one_pixel_line`` and
``fourth_line_cut`` are played by the ``line_timing`` and ``boundary`` runs.

Soft revision
-------------

The ``soft`` revision is checked by the same bench, changed by
``eco/soft.patch`` like the RTL, so ``make soft-rtl`` writes both under
``build/soft``. Its changes are few:

* Each run reads ``config.txt`` and ``expect.txt`` from
  ``tests/cases/soft_<case>/`` and the three streams from
  ``tests/cases/<case>/``, so both revisions see the same inputs.
  ``make_cases.py --soft`` writes these folders from the base cases with the
  soft model, and ``make cases`` writes both.
* A soft ``config.txt`` has an eleventh key, ``margin_shift``, which the
  bench writes to ``SOFT`` and reads back before the case is played.
  ``MARGIN_SHIFT`` holds 0 to 10, and a write of 11 to 15 must read back 10,
  which the model then uses. The shifts written differ between cases (0 to
  15) so that the blocks' margin weights cover their range. In ``workload``
  at shift 7, for example, replaced blocks take weights from 1 to 15, and
  ``vote_ties`` writes 11.
* The ``registers`` run expects revision 2 in ``ID`` and checks the reset
  value of ``SOFT`` (7). It writes every value from 0 to 15 and the four
  patterns, and reads back the value held, so 11 to 15 and all ones read 10.
  It writes 11 before the unlisted addresses and reads 10 after them, and
  writes address ``0x87`` among the unlisted ones in place of ``0x07``.
* The ``phase`` run also plays ``noisy_margin``, two frames of a noisy
  texture of period 30 with wrong vectors in most blocks. On clean textures
  the period's own sum is 0, so a fault in it never reaches a margin. Here it
  is not, and at ``MARGIN_SHIFT`` 9 a stuck bit 1 of that sum at period 30
  changes 55 outputs in the model. The base bench does not play this case.

The soft bench was seen to fail when built with the base RTL: ``workload``
gave 1,403 output mismatches and the ``ID`` and ``SOFT`` errors, and
``registers`` gave 11 errors.

Cases of the revised rules
^^^^^^^^^^^^^^^^^^^^^^^^^^

The drop's section was revised after its review (design review, H1 to H3 and
H5), and again after a second review of the revised section (D1 to D4 and
D18), and the model with it each time. Fourteen stream cases test
these rules, nine written for the first revision and five for the second.
Each is a single frame at ``L`` 256 and ``T`` 320 whose references are darker
than the stripe (luma 90 and chroma 60 lower), so that a replaced sample
differs from the original and each blend weight gives its own output value.
At the true vector the references would otherwise give back the stripe's own
pixels. Blocks of one clean texture put all 64 votes on their period and
reach a weight of 15 at a low shift. Sign-off allows the bench twelve runs at
most, so the cases are played inside four of them, and each also runs alone
under its own ``+test`` name. The base bench does not play them. The base
RTL, built with a copy of the base bench that accepts their names, passed the
first nine against the base model's outputs (``build/base-new`` of the first
revision, run by hand). That was not repeated for the five new cases or for
``soften_run``, whose streams changed.

=============  ============  ======  ============================================
case           played by     shift   what it checks
=============  ============  ======  ============================================
soften_run     edges         5       a run of five blocks in block row 1 and one
                                     of four in block column 11, corrected to
                                     the true vector inside an area three
                                     pixels off it, softened only at their
                                     border (the run's upper sides, its two
                                     ends, both sides of the column, and no
                                     upper side in block row 0)
soften_beside  edges         5       replaced blocks beside a block that is not
                                     replaced but carries the same vector (not
                                     softened), and beside one replaced with a
                                     vector that differs only in its vertical
                                     component (softened)
soften_lower   edges         5       replaced blocks above a block not replaced,
                                     one replaced with another vector (its upper
                                     side softened) and one with the same, and
                                     one in the bottom block row: no lower side
                                     is softened, seen where block 6 of block
                                     rows 1 and 2 differs from the block below
split_vote     saturate      7       block row 0 with two lines of period 12 and
                                     two of 19 (32 votes on the peak, weight 8),
                                     block row 1 with three of 19 and one of 12
                                     (48, weight 12), ``M`` about 6,400 to 6,900
deep_runner    phase         7       a texture of period 17 with a strong second
                                     harmonic, whose period is 8 or 9 and whose
                                     lag 17 sums to 0. Lag 17 lies near twice
                                     the period and 25 or 26 near three times,
                                     so they are left out, and the period-17
                                     blocks are replaced at weights 9 and 10
                                     (beside them a clean period 12 at 15)
weight_zero    boundary      10      weight 0 in a faint square wave: its wrong
                                     vectors stand, and the block table hands
                                     them to the block row below, where block 8
                                     takes the alias of the vector above and is
                                     softened only towards block 7 at weight 13,
                                     not towards the block of weight 0 above,
                                     whose incoming vector it now carries;
                                     blocks 7 and 12 of block row 0 are
                                     replaced at weight 1
shift_0        boundary      0       ``MARGIN_SHIFT`` 0, with one and two noise
                                     lines in the block rows, so the peak's count
                                     limits the weight to 12 and 8
shift_15       boundary      15      a write of 15, which must read back 10, and
                                     weights 4 from ``M >> 10``
square_24      phase         7       a square wave of period 24 and step 20,
                                     whose margins of 20 move with the low bit
                                     of the period's sum (weight 10, or 9 with
                                     one less a pixel)
soften_inside  edges         5       (D1) one wrong block in block row 1 and two
                                     side by side in block row 2, each corrected
                                     to the vector of the area round them, which
                                     is not replaced: no side is softened, so
                                     every sample has weight 15
soften_other   edges         5       (D1) blocks 0 to 7 at the true vector and 8
                                     to 15 three pixels off it, none replaced;
                                     block 7 of block row 1 is corrected to the
                                     true vector (right side softened), block 8
                                     of block row 2 to the other (left side
                                     softened)
soften_upper   edges         5       (D2) blocks whose upper side alone is
                                     softened, below a block that differs in its
                                     vertical component: weights 4 and 12 on
                                     lines 0 and 1 across the block and 15 on
                                     lines 2 and 3, and block 11 of block row 2
                                     beside such a block with no side softened
soften_border  boundary      5       (D4, D18) overlap blocks 0 and 15 at a
                                     vector of their own; block 5 of block row 0
                                     replaced between blocks at another vector
                                     (left and right softened, upper not), block
                                     1 of block row 2 under a block of another
                                     vertical component (upper softened, left
                                     not) and block 14 (right not softened)
period_12_5    phase         7       (D3) a cosine of period 12.5: the period is
                                     12 or 13, lag 25 sums to almost 0 and 37 or
                                     38 is the next candidate, both near a
                                     multiple and left out, so the blocks get
                                     weights 8 to 12 from the contrast. Either
                                     lag, left in, would give a margin of 0
=============  ============  ======  ============================================

Under the first revision's rules, each of the first nine cases was seen to
fail on the soft RTL as it stood before that revision (the RTL hunks of
``eco/soft.patch`` at commit a85cd3d), with the bench of that change, each
case run alone (logs in ``build/cases-old``). The old model, run on the same
streams, differed from the revised one in exactly the outputs that the bench
counted. The figures below are from those runs, with the expected outputs of
the first revision.

=============  ==========  ===========================================================
case           mismatches  first, and where they lie
=============  ==========  ===========================================================
soften_run     160         ``case cycle 2240, in_cycle 1168: out_pixel expected 7882
                           got 96af``. 72 are on the last lines, softened towards the
                           block below, and 88 at the sides and first lines inside the
                           runs
soften_beside  76          ``case cycle 3392, in_cycle 2320: out_pixel expected 7637
                           got 9464``. 56 on the last lines, 20 where blocks 3 and 4 of
                           block row 2 have neighbours replaced alike
soften_lower   56          ``case cycle 3392, in_cycle 2320: out_pixel expected 690d
                           got 8726``. 48 on the last lines, 8 on the first line of a
                           block under one replaced alike
split_vote     396         ``case cycle 1138, in_cycle 66: out_pixel expected 7ac0
                           got 6baa``, weight 15 where 8 or 12 is due
deep_runner    272         ``case cycle 1136, in_cycle 64: out_pixel expected 9f5c
                           got 9048 out_vector expected 00015 got 00005
                           out_replaced expected 0 got 1``
weight_zero    536         ``case cycle 1216, in_cycle 144: out_pixel expected 5776
                           got 5370 out_vector expected 00012 got 00004
                           out_replaced expected 0 got 1``
shift_0        388         ``case cycle 1139, in_cycle 67: out_pixel expected 7652
                           got 763b``
shift_15       448         ``SOFT: register 07 read 0000000f, expected 0000000a``,
                           then ``case cycle 1120, in_cycle 48: out_pixel expected
                           6abc got 79d2`` (weight 0 from ``M >> 15``)
square_24      24          ``case cycle 2096, in_cycle 1024: out_pixel expected 834a
                           got 996c``, all on the last lines. The case was written for
                           a mutant of the revised RTL (below), not for a rule that
                           the old RTL broke
=============  ==========  ===========================================================

Under the first revision's rules softening the upper side alone changed no
weight, since ``t = h + 2v`` was 3 or more on every column where neither the
left nor the right side was softened. The second review's rules take the
nearest softened edge and count the upper distance twice, so an upper side
alone now gives 4 and 12 on the first two lines, which ``soften_upper``
checks.

``soften_beside`` failed on that RTL mainly through its last lines, since that
RTL softened every side. Under the first revision's rules its other purpose
was to catch an RTL that softens too little, for example one that compares
only the horizontal components or takes a block that is not replaced but
carries the same vector as one replaced alike (which the second review's rules
now require). The ``registers`` run failed with 7 errors on that RTL
(``SOFT read-back of 11: register 07 read 0000000b, expected 0000000a``, and
12 to 15, all ones, and 11 after the unlisted addresses). With the
regenerated cases the sign-off bench failed 11 of its 12 runs there, all but
``short_line`` (``signoff run signoff/rpr_soft.toml --only
lock,design,bench``, ``build/so-bench-old``).

With the revised soft RTL (the RTL hunks of ``eco/soft.patch`` at commit
c28a39f of the RTL's branch, applied to a copy) and the bench of this change,
all twelve runs and the nine cases run alone pass (``build/new/runs``, and
``build/new2/runs`` for ``square_24`` and the phase run that plays it).
Sign-off's ``lock``, ``design`` and ``bench`` pass on that tree with 112
cycles of latency excess, 1.0 pixels a cycle and 11.5 s of simulation for the
twelve runs (``build/so-bench-new2``). Sign-off's coverage
and mutants on the same tree, before ``square_24`` was added, reached 99.8% of
lines (1,170 of 1,172) and 99.3% of branches (404 of 407), and caught 28 of 30
mutants and 20 of 20 in control logic (``build/so-mutants-new``). Two
survived:

* ``product_valid`` without its reset, as before.
* Bit 0 of the sum of the pair of lags 24 and 25 inverted in the stage after
  the pairs (``pair_sum_second``). No case had a period or a runner-up at
  those lags whose margin the low bit moves. ``square_24`` was written for it,
  and the phase run now plays it. A copy of the revised RTL with that bit
  inverted gave 360 mismatches in ``square_24`` (``build/mut11``), and the
  revised RTL passes it. Sign-off's mutants were not run again.

Cases of the second review's rules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second review changed four rules. A side is softened where the corrected
vector across it, as the block table holds it, differs from the block's own
(D1), and a block that is not replaced, also one of weight 0, holds its
incoming vector there. The edge weight comes from the nearest softened edge,
``t = min(h, u)`` with ``u = 2 * cy`` where the upper side is softened and 3
otherwise (D2). The runner-up leaves out the period and every lag ``k`` with
``|k - n * p| < n`` for some ``n >= 2`` (D3). A side on the picture's edge,
or against the overlap blocks 0 and ``L/16 - 1``, is never softened (D4,
D18). The model's tests work the section's Example and each rule. The five
new cases, and ``soften_run`` on new streams, were written for them, and
every soft case has new expected outputs.

Each new case was run alone on the soft RTL of the RTL's branch before these
rules (the RTL hunks of ``eco/soft.patch`` at commit 96d6583, unchanged up
to 7bcc0ae), with the bench of this change (``build/rules-old/runs``). Each was
also run on the RTL's first change for the rules (commit 01d0b03, which
followed the review's text before its last refinement, ``build/rules-first/runs``),
and on the RTL that implements them all (commit 9ec6f96,
``build/rules-new/runs``), where every one passes.

=============  ==========================================================  =========  =========
case           RTL before the rules (96d6583): mismatches, first, cause    01d0b03    9ec6f96
=============  ==========================================================  =========  =========
soften_inside  40, ``case cycle 2480, in_cycle 1408: out_pixel expected    pass       pass
               1e00 got 4b42``, a block corrected to its area's vector
               softened on every side towards neighbours that are not
               replaced
soften_other   44, ``case cycle 2496, in_cycle 1424: out_pixel expected    pass       pass
               2142 got 4e86``, sides softened towards blocks of the same
               vector
soften_upper   80, ``case cycle 2481, in_cycle 1409: out_pixel expected    64         pass
               4a19 got 4a11``, every side softened, and 15 on the first
               line where 4 is due
soften_border  80, ``case cycle 1504, in_cycle 432: out_pixel expected     88         pass
               7f2a got 610e``, block row 0's upper side and the sides
               towards the overlap blocks softened, with the first
               revision's ``t = h + 2v``
period_12_5    384, ``case cycle 1152, in_cycle 80: out_pixel expected     576        pass
               9b53 got aa66 out_vector expected 00005 got 0001d
               out_replaced expected 1 got 0``, lag 25 the runner-up at a
               margin of 0, so no block is replaced
soften_run     294, ``case cycle 1600, in_cycle 528: out_pixel expected    186        pass
               88af got 6a82``
=============  ==========================================================  =========  =========

On 01d0b03 ``soften_upper`` failed by its second line (``case cycle 2800,
in_cycle 1728: out_pixel expected 320a got 4113``, weight 8 where 12 is due,
from ``u = cy``), ``soften_border`` by block row 0's upper side (``case
cycle 1185, in_cycle 113: out_pixel expected 7b42 got 7b59``), and
``period_12_5`` by lags 37 and 38, which that RTL still let compete (its
first mismatch is the one above). As a cross-check of the model, a copy of it
with exactly those three rules as 01d0b03 had them (lags ``n * p - 1`` to
``n * p + 1`` left out, ``u = cy``, a missing neighbour counted as another
vector and the overlap blocks as any other) was used to write expected files
for the fourteen drop cases, and 01d0b03 passed all fourteen against them
(``build/rules-var``, run by hand). The earlier nine cases on the RTL before the
rules failed too, all but ``shift_15``, whose blocks have weight 4 and no
softened side (``build/rules-old/runs``).

With the bench of this change, sign-off's ``lock``, ``design`` and ``bench``
failed on the RTL before the rules in ten of the twelve runs, all but
``short_line`` and ``registers`` (``build/so-bench-rules-old``, for example
``edges`` with 927 output mismatches and ``phase`` with 2,340). On 9ec6f96
they pass, with 112 cycles of latency excess and 1.0 pixels a cycle
(``build/so-bench-rules-new``). That RTL simulates about 40 times slower than
01d0b03 (the ``edges`` run took 35 s against 1.0 s on the RTL before the
rules), so the twelve runs took 299 s, over the 40 s that sign-off's bench
is set up for. The cause appears to be the functions of the near-multiple
test, which the simulator evaluates in every cycle. This is the RTL's to
settle, and sign-off's coverage and mutants were not run on it.

To see which wrong reading of the rules each case tells apart, the model was
run by hand with one of its functions changed at a time, and its outputs
compared with the cases' (outputs that differ, ``build/try/variants.py``, a
script that is not kept):

=======================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
model changed to                         run  bes  low  spl  dee  zer  0    15   24   ins  oth  upp  bor  125
=======================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
same vector only where replaced alike    0    120  224  148  72   132  140  0    132  128  72   70   50   28
``u = cy``                               150  71   22   0    24   0    0    0    0    0    0    64   32   24
``t = h + 2v`` as in the first revision  302  179  46   0    84   16   0    0    0    0    32   64   64   100
only ``n * p - 1`` to ``n * p + 1`` out  0    0    0    0    256  0    0    0    0    0    0    0    0    576
only whole multiples out                 0    0    0    0    256  64   0    0    0    0    0    0    0    384
the picture's edge as another vector     24   0    0    64   60   32   64   0    48   0    0    0    50   42
overlap blocks compared as any other     0    0    0    0    0    0    0    0    0    0    0    0    26   0
=======================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The columns are ``soften_run``, ``soften_beside``, ``soften_lower``,
``split_vote``, ``deep_runner``, ``weight_zero``, ``shift_0``, ``shift_15``,
``square_24``, ``soften_inside``, ``soften_other``, ``soften_upper``,
``soften_border`` and ``period_12_5``. The readings of the first revision's
rules that no longer apply (no limit by the peak's count, the runner-up among
shallow ones only, ``MARGIN_SHIFT`` not held, weight 0 replaced) were
tabled there and are not repeated. Only ``soften_border`` tells the overlap
rule apart.

``deep_runner`` no longer has a deep runner-up below the period: its lag 17
lies near twice the period of 8 or 9 and is left out. No stream case now has
a deep candidate clear of every multiple that beats the period, so that rule
rests on the model's tests and on the textures of ``workload`` and
``noisy_margin``, where the model finds 67 and 1,205 pixels whose runner-up
is deep and beats the period. A harmonic texture always puts its deep lags near a
multiple of the period, and we found no simple texture that does otherwise.

Pair check
^^^^^^^^^^

The runner-up search works on pairs of lags 2i + 2 and 2i + 3 and takes each
pair's one candidate (specification, Size and LAGS). That rests on two
neighbouring lags never both being candidates, which follows from the
definition. Lag ``k`` is a candidate only if ``S(k) <= S(k + 1)``, and lag
``k + 1`` only if ``S(k + 1) < S(k)``, so at most one of them is. The lags
that the rules let compete for the runner-up are candidates that are neither
the period nor near one of its multiples, a subset, so each pair still holds
at most one.

The soft correlation forms a per-lag flag ``minimum[k]`` (``k`` from 2 to
``LAGS``) in ``rpr_corr``, from ``falling[k] = S(k) < S(k - 1)`` as
``falling[k] && !falling[k + 1]``, so the two tests share one comparison. A
check in ``tb/rpr_tb_pairs.sv`` (in ``eco/soft.patch``) is bound into
``rpr_corr`` and reads ``minimum`` on every falling edge of ``clk``. It counts
an error for each cycle in which two neighbouring flags are both 1, and prints
``PAIR CHECK PASS`` or ``FAIL`` with the cycles checked at the end of the
run. It is not among the bench files that sign-off builds, because that
bench must stay at the ports (sign-off counts every place where a bench
reaches inside the design) and also runs on netlists, which have no
``rpr_corr``.

``make pair-check`` builds the soft bench with the check and the soft RTL of
``build/soft``, and plays every run of ``eco/soft.json``. A run passes when
the check passes over more than 0 cycles and the bench gives a verdict; the
bench's own verdict is printed beside it and is sign-off's to judge. On the
soft RTL of a85cd3d the check passed in all twelve runs (the bench still
failing on outputs, as above), and on the revised RTL it passed in all twelve
runs and the nine cases run alone, over 22,517 cycles in ``workload`` and
278,074 in ``frame_edge``. The check compiles unchanged against the RTL of
the second review's rules (commit 9ec6f96 of the RTL's branch), which keeps
``minimum`` and its candidate test. Built with it as ``make pair-check``
builds it, but by hand in ``build/rules-new`` with the bench of this change, the
check passed in all twelve runs and the fourteen drop cases run alone, over
52,701 cycles in ``edges`` and 278,074 in ``frame_edge``, and the bench
passed in each (``build/rules-new/runs``).

``make pair-check-fault`` copies ``rpr_corr`` with the left half of the
candidate test made non-strict (``minimum[k] = sums[k] <= sums[k-1] &&
!falling[k+1]``), so that both lags of a flat valley are candidates, and
requires the check to fire in the ``edges`` run. It did, from the first
cycle, while the sums were still 0:

::

    ERROR at 12.121 ns: pair check: lags 2 and 3 are both candidates
    PAIR CHECK FAIL: 33001 cycles checked, 6459 with two neighbouring candidates
    BENCH FAIL: 378 output mismatches, 6459 other errors

The same fault in a copy of 9ec6f96's ``rpr_corr`` (``build/rules-fault``, built
by hand like the check above) fired the check in ``edges`` from the first
cycle as well, and there it changed no output, so only the check sees it:

::

    ERROR at 12.121 ns: pair check: lags 2 and 3 are both candidates
    PAIR CHECK FAIL: 52701 cycles checked, 12153 with two neighbouring candidates
    BENCH FAIL: 0 output mismatches, 12153 other errors

Both targets run in ``make signoff``, among the soft revision's own checks,
and in ``make ci`` after the soft bench.

Earlier results
^^^^^^^^^^^^^^^

Before the section was revised, all twelve runs passed on the soft RTL, with
112 cycles of latency excess and 1.0 pixels a cycle in ``workload``. On the
soft RTL of commit 8861788, after
the base's function fixes, coverage reached 99.8% of lines (1,105 of 1,107)
and 99.2% of branches (392 of 395), and the mutants were caught 29 of 30 and
20 of 20 in control logic (``make soft-bench``, ``build/signoff-soft-bench``).
The lines not reached are the vote unit's branch for ``F = G``, as in the
base. One mutant survived there, ``product_valid`` in ``u_regather`` without
its reset. In functional mode the reset synchronizer holds the core in reset
for at least two ``clk`` edges, and the flop loads the cleared
``blend_valid`` on the first, so no functional run can see it.

The test-mode reset pulse of the ``core_reset`` run now kills it. With
``test_mode`` high the synchronizer is bypassed, and a ``rst_n`` pulse between
two rising edges of ``clk`` clears ``blend_valid`` and ``out_valid`` but
leaves the mutant's flop at 1, so ``out_valid`` rises at the next edge with
no pixel behind it while ``ENABLE`` is 0. We checked this by hand on a copy of
the soft RTL with that reset removed as the mutant has it (the flop clocked
with no reset at all), built with the bench of commit c0bf6c2. Run alone
(``+test=test_mode_reset``) in the simulator and in Verilator, it failed
with one mismatch in the cycle after the pulse, while the soft RTL passed:

::

    test-mode reset pulse: rst_n pulsed at case cycle 3672, stripe_valid 0, out_valid 1
    MISMATCH at 49696.100 ns: case cycle 3674: out_valid expected 0 got 1 out_pixel expected 0000 got 61c4 out_vector expected 00000 got 00002
    BENCH FAIL: 1 output mismatches, 0 other errors

The bench before that commit passed the same copy in the ``core_reset`` run.
On commit c0bf6c2 ``make soft-bench THREADS=3`` caught 30 of 30 mutants and 20
of 20 in control logic (``build/signoff-soft-bench``). The ``core_reset`` run
caught ``u_regather.product_valid is never reset`` with the same mismatch at
case cycle 3677. Coverage reached 99.8% of lines (1,173 of 1,175) and 99.5% of
branches (414 of 416), with 14.0 s of simulation for the twelve runs. On the
same commit ``make bench THREADS=3`` caught 30 of 30 and 20 of 20 on the base
(``build/signoff-bench``), where the pulse passes too.

Before the fixes, ``read_done`` inverted in the output path also survived,
and before ``noisy_margin`` joined the ``phase`` run, bit 1 of the period's
sum at period 30 stuck at 0 did too.

Sign-off runs it through ``signoff/rpr_soft.toml``, on the same limits, with
``make soft-bench`` (``lock``, ``design``, ``bench``, ``coverage`` and
``mutants``). The same configuration also covers the soft layout
(``build/layout-soft``), with a ``[frozen]`` table that holds its ports, pins,
pin order and outline to the base's final DEF, and the soft revision's own
goals: a latency excess of exactly 112 cycles, and at most 29,003
synthesized cells. ``make signoff`` runs it after the base, and then the
project's own checks (scan shift, unknown after reset, floorplan, skew,
known misses and the bench at ``LAGS`` 32) on the soft netlist, RTL and
layout.

How the bench reads the specification
-------------------------------------

A few points that the specification leaves open are read as follows.

* An output of cycle ``n`` is the value driven by the rising edge that starts
  it, and an input of cycle ``n`` the value sampled by the edge that ends it.
  ``D`` counts between the two.
* The handshake rule that the block drops ``reg_ack`` only after ``reg_req``
  has dropped also holds during a core reset, so an acknowledge caught by
  ``rst_n`` must stay high until the host drops its request.
* A port reset clears ``reg_ack`` and ``reg_rdata`` at once, since it is
  asserted asynchronously, and a port reset alone never sets ``CORE_RESET``,
  which tells only of core resets.
* After a core reset only ``CORE_RESET`` is checked in ``STATUS``, because the
  remaining traffic of the case is driven on into a block that is not enabled,
  and the specification does not say whether lines outside an accepted frame
  are checked against the rules.
* A reference row whose last pixel comes after its window has closed breaks
  the rules and sets ``PREV_TIMING`` or ``NEXT_TIMING``.
* A frame has ``FRAME_LINES`` lines, so ``FRAME_LINES`` above 1023 is tested
  with a whole frame of that height, not with a short frame.
* In the soft revision a side is softened against the block table's
  corrected vectors. The block above counts with its entry's vector, also
  where its own line passed unchanged for want of a reference row, and a
  block row whose timing broke holds the incoming vectors.
* The same corrected vector means both components, so a block replaced with
  (4, 0) beside one replaced with (4, 1) is softened on that side.
* A lag near a multiple of the period is any lag ``k`` with
  ``|k - n * p| < n`` for some ``n >= 2``, also where the multiple ``n * p``
  itself lies beyond ``LAGS``.

What the bench does not show
----------------------------

* The specification's Replacement section lets a replaced line's reference
  windows close no later than 17 cycles (15 in the base) before the line's
  first pixel leaves. The model does not apply that rule, so no case tests
  it.
* For the same reason a mutant of ``window_close`` in the reference rows'
  good flag survives: a case that tells it apart needs that rule in the model
  first.
* Some mutants survive, and only reasoning, not a proof or a case, says they
  are harmless: in ``rpr_corr``, ``take_newer`` in the ``feeding`` term, bit
  3 of ``newer_tag`` and ``newer_active``, and in the soft revision bit 0 of
  ``FIRST_OUT_STEP``.
* The mutant that holds ``vector_row_stored`` at 1 (``rtl/rpr_line_timing.sv``)
  survived sign-off's draw on the base in run r26. It differs only where all
  four lines of a block row are lost to the stripe slots, the fourth too:
  the row then writes its decisions into its bank, which the row two above
  may still read. The model does not follow a block row whose lines are all
  lost, so no case reaches it, and nothing but this reasoning says what it
  would change.
* Only ``overrun_cut`` loses lines to the stripe slots, and only through the
  at-risk mask. No stream case keeps a row's references out because a line
  that reads the slot's old row can still use it, so that rule rests on the
  model's tests alone.
* ``frame_4092`` writes 23 MB of case files for the two revisions, and it
  takes 12.7 of the ``frame_edge`` run's 16.5 ms of simulated time.
* The 0.5 ns setup window in which ``port_reset_write`` counts a moving write
  enable is the bench's own figure, not one taken from the cell library.
* The simulator has no setup time, so no run shows a flop that misses its
  setup, and a half-made write or ``STATUS`` clear shows only through that
  window.
