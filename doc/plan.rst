RPR specification
=================

RPR, the repeated-pattern resolver, sits in one stripe engine of the 1080p
frame-rate converter, right after the motion compensator's gather. On a
repeating texture the motion search can lock onto a vector that is off by a
whole period of the texture. RPR measures the horizontal period of the luma
around every pixel, takes a vote over each 16x4 block, and picks whichever of
the block's vector and its one- and two-period aliases agrees best with the
blocks to the left and above. Where that choice differs from the incoming
vector, both references are fetched again at the new vector and the block is
replaced by their average. Everything else passes through, delayed by a
constant latency.

This document is the specification that the reference model (``model/``), the
RTL (``rtl/``) and the testbench (``tb/``) are written from. Ports and
registers are listed in the interface description (``doc/interface.rst``).

Streams
-------

Three streams come in on the west edge and one leaves on the east edge, all in
the ``clk`` domain, each qualified by its valid and without backpressure.

A pixel is 16 bits: luma in bits 7:0 and chroma in bits 15:8, with Cb on even
columns and Cr on odd columns. The vector is the whole displacement from the
previous to the next frame in integer pixels: ``vector[11:0]`` is the
horizontal component and ``vector[19:12]`` the vertical one, both two's
complement. It is constant over the 16 pixels of a block on each of the
block's four lines. ``stripe_phase`` is sampled in the cycle that carries
``stripe_sof`` and gives the position of the interpolated frame between the
references in 32nds, ``a = phase / 32``.

A line is a run of exactly ``L`` consecutive valid cycles whose first cycle
carries ``sol`` (``L`` is ``LINE_LENGTH``). The first line of a frame also
carries ``sof``. Columns are numbered 0 to ``L - 1`` in arrival order and rows
from 0 at ``sof``. Within a frame, stripe lines start exactly ``T`` cycles
apart (``T`` is ``LINE_PERIOD``). A frame has exactly ``FRAME_LINES`` lines, a multiple of four, and
its first line starts at least ``D + L + 16`` cycles after the ``sol`` of the
previous frame's last line, so that frames never overlap inside the block.
1080p video has 45 lines of vertical blanking, far more than this.

Reference row ``r`` (previous or next frame) must arrive inside the window of
stripe row ``r``. The window opens in the cycle of stripe row ``r``'s ``sol``
and closes at the earlier of the next stripe ``sol`` and ``T`` cycles after
it. The reference line's ``sol`` may share the opening cycle, and its last
pixel must come before the closing cycle. Each reference stream marks its row
0 with its own ``sof`` and numbers the rows after it by the count of their
``sol``\ s. Reference valid cycles after a row's ``L``-th pixel, or outside a
row, are ignored.

Configuration (``CTRL``, ``LINE_LENGTH``, ``LINE_PERIOD``, ``FRAME_LINES`` and
``DETECT``) is copied from the register bank in the cycle of every stripe
``sof`` and stays fixed for that frame. A frame is accepted only if the copied
``ENABLE`` is 1, and the first frame accepted after ``ENABLE`` is set, or
after a reset, is the next one that starts with ``sof``. Reference lines are
taken only while a frame is accepted.

Latency
-------

Every line of an accepted frame comes out on the east stream exactly

    ``D = 3 * T + P``,  ``P = 112``

cycles after it came in, pixel for pixel, with ``out_sof`` and ``out_sol`` in
the same places. The block keeps ``L`` and ``T`` of the frame, so ``D`` is the
same for every pixel of a frame. The testbench reports ``P`` as
``latency_excess_cycles``, and the specification's limit on it is 128 cycles.
While ``out_valid`` is low, every other ``out_*`` output is 0.

Why ``P`` is 112
^^^^^^^^^^^^^^^^

Line ``4R`` of block row ``R`` leaves ``3T + P`` cycles after it came in,
which is ``P`` cycles after line ``4R + 3`` came in. So a block's decision,
which needs its fourth line and the correlation look-ahead, must be made
within ``P`` cycles of its first column on the fourth line, less the cycles
that the output needs ahead of a pixel to read both strips.

=============================================================  ======================
step                                                           cycles, at ``LAGS`` 40
=============================================================  ======================
rest of the block on its fourth line                           15
correlation look-ahead (``8 + LAGS/2``) and the sums            30
histogram merge and peak search                                6
selection and block table write                                5
strip address, read, capture, align, average, output register  10
spare, for the final RTL drop and for stages across the die    46
=============================================================  ======================

The spare cycles are slack in the schedule, not idle pipeline stages, so the
drop can add stages without moving ``D``. The RTL must have written block
``bx``'s decision by cycle ``16 * bx + 90`` after the ``sol`` of the block
row's fourth line, and the output path reads it no earlier than that.

Correlation
-----------

Each stripe pixel's luma ``Y(c)`` is taken, with ``Y(c) = 0`` for columns
outside 0 to ``L - 1``. For column ``x`` and lag ``k`` (1 to ``LAGS``)::

    S(k, x) = sum over j = -8 .. 7 of | Y(x + j - floor(k/2)) - Y(x + j + ceil(k/2)) |

The array runs each line's columns through that reach past the line's end or
cut before it takes the next line. A line that starts sooner, which breaks
the timing rule since ``T`` is at least ``L + 64``, has its columns up to then
taken as luma 0.

Each lag's sample pair sits symmetrically about the 16-pixel window, so the
reach is ``8 + LAGS/2`` columns on either side. A lag is valid at ``x`` only
where its whole window lies inside the line, which gives the valid lags 1 to
``K(x)``::

    K(x) = min(LAGS, 2 * (x - 8) + 1, 2 * (L - 8 - x))

The sums need 12 bits (at most 16 x 255 = 4,080). Over the valid lags:

* the contrast is ``C(x) = max S(k, x)`` for ``k`` in 1 to ``K(x)``,
* the threshold is ``H(x) = (C(x) * DEPTH) >> 4``,
* lag ``k`` is a candidate if ``2 <= k <= K(x) - 1``,
  ``S(k, x) < S(k - 1, x)`` and ``S(k, x) <= S(k + 1, x)``,
* a candidate is deep if ``S(k, x) <= H(x)``.

The period at ``x`` is the smallest deep candidate, provided that
``C(x) >= CONTRAST_MIN``. Otherwise, and wherever ``K(x) < 3``, the period is
0, meaning none. The strict test on the left keeps the first lag of a flat
valley. ``DEPTH`` and ``CONTRAST_MIN`` are fields of ``DETECT``.

For example, on a texture that repeats every 20 columns ``S(20, x)`` is 0
while its neighbours are not, and lags 2 to 19 climb to a maximum near 10 and
fall again, so 20 is the only candidate and it is deep for any ``DEPTH``.

Vote
----

The periods of each block's 64 pixels (16 columns on 4 lines) are counted in
``LAGS`` bins of 6 bits that saturate at 63. Period 0 is not counted.

Columns beside the stripe boundary cannot test the longest lags. So where
column ``F = 8 + floor(LAGS/2)``, the first with all lags valid, lies at or
before ``G = L - 8 - ceil(LAGS/2)``, the last one, columns 16 to ``F - 1``
vote nothing and column ``F`` counts ``F - 15`` times, and columns ``G + 1`` to
``L - 17`` vote nothing and column ``G`` counts ``L - 16 - G`` times. With
``LAGS`` 32 and ``L`` 512 that is column 24 counted 9 times and column 488
counted 8 times. Columns 0 to 15 and ``L - 16`` to ``L - 1``, the 16-column
overlaps shared with the neighbouring stripes, count as measured.

Where ``F`` and ``G`` are one column (``L = 16 + LAGS``), that column stands
once for every column from 16 to ``L - 17`` and counts ``L - 32`` times. With
``L`` a multiple of 16 and ``LAGS`` in the accepted 28 to 40, this happens
only at ``LAGS`` 32 and ``L`` 48, where column 24 counts 16 times. Where
``F`` lies after ``G`` (``L`` below ``16 + LAGS``), every column counts once.
So every block collects at most 16 votes from each of its lines, whatever
``L`` and ``LAGS`` are.

After the fourth line of a block row, each block's peak is the lag with the
highest count, the smallest lag on a tie, provided that count is at least
``VOTE_MIN`` and at least 1. Otherwise the peak is 0. So a block without a
vote has no peak, even with ``VOTE_MIN`` at 0, and its vector stands.

The bins live in the vote memory, a 256x32 macro. Block column ``bx`` owns
words ``8 * bx`` to ``8 * bx + 7``, read as one 256-bit record with word
``8 * bx`` in bits 31:0. Bin ``k`` is bits ``6k - 1`` to ``6k - 6``, so 40
lags take bits 239:0, and bits 255:240 are kept for the summed margin of the
final RTL drop. A block row's first line writes its own counts without
reading the memory, so no clearing is needed.

Selection
---------

A block's incoming vector ``v`` is the stripe vector at the block's first
column on its fourth line. A block whose first column is missing from its
fourth line takes ``v`` from the last line of its block row that holds that
column (0 where none does). With peak ``p``, the candidates are ``v`` with the
horizontal component replaced by ``vx + m * p``, tried in the order
``m = 0, +1, -1, +2, -2``. Candidates whose horizontal component leaves
-2048 to 2047 are dropped, and with ``p = 0`` only ``v`` stands.

Each candidate costs ``|cx - lx| + |cx - ux|``, where ``lx`` is the horizontal
component of the corrected vector of the block to the left (same block row)
and ``ux`` that of the block above (previous block row, same column). A
missing neighbour (block column 0, or block row 0) adds nothing. The first
candidate in the order above with the least cost is chosen, so ``v`` wins
every tie.

The corrected vector is what the block puts out as ``out_vector``: the chosen
vector if the block is replaced, and ``v`` otherwise. The block table has a
bank for each block row modulo 3, each with an entry for each of the 32
block columns. Every line of a block row writes the vector at each block's first
column into its row's bank, and the decision (the chosen alias's step from
``v``) joins it. Each line reads its own row's bank, and a block whose
decision has not come leaves unchanged with ``v``. The bank of the block row
above serves as the upper neighbour.

Replacement
-----------

For a chosen vector ``(vx, vy)`` and phase ``phase``::

    round(n) = (phase * n + 15) >>> 5     (to nearest, halves down)
    previous sample:  dxp = -round(vx),       dyp = -round(vy)
    next sample:      dxn = vx - round(vx),   dyn = vy - round(vy)

Output pixel ``(x, y)`` of a replaced block takes its luma from column
``x + dx`` of row ``y + dy`` of each reference, and its chroma from column
``x + (dx & ~1)`` of the same row, which has the parity of ``x``, so Cb and Cr
never swap. Each component is the rounded average of the two references,
``(p + n + 1) >> 1``.

A block is replaced only when all of these hold:

* the chosen vector differs from ``v``,
* for both references, ``-1 <= dy <= 2``, ``4R + dy >= 0`` and
  ``4R + 3 + dy < FRAME_LINES``,
* for both references, ``16 * bx + (dx & ~1) >= 0`` and
  ``16 * bx + 15 + dx <= L - 1``,
* none of the block row's lines broke the stripe rules (see below).

The strips keep ``N`` rows of each reference (6 to 8, see Broken lines).
While output row ``y`` leaves,
row ``y + 3`` is still arriving, so rows ``y - 1`` to ``y + 2`` are the reach.
With the rounding above that serves vertical components of -3 to +3 at
``a = 1/2``. ``FRAME_LINES`` stops the top and bottom block rows from reading
rows that the frame does not have, which the strips would otherwise supply
from an older row.

A replaced block's lines also need their reference rows. Output line ``y`` is
replaced only where rows ``y - 1`` to ``y + 2`` of both references, those of
them inside 0 to ``FRAME_LINES - 1``, each arrived whole inside its window,
and each of those windows closed at least 17 cycles (15 in the base) before
the line's first pixel leaves.
Otherwise the whole line passes unchanged, with each block's incoming vector
and ``out_replaced`` low.

Broken lines
------------

The block checks each stripe line against the rules above and sets a sticky
``STATUS`` bit for any breach.

* A ``sol`` that is not a ``sof`` and comes earlier or later than ``T`` after
  the previous one is a timing breach. The next line is expected ``T`` after
  the one that broke the rule.
* A line whose valid drops, or which meets a new ``sol``, before ``L`` cycles
  is short. Its missing columns are taken as luma 0 by the correlation, and
  their output pixels are unspecified.
* Valid cycles after the ``L``-th, or without a line, are ignored and set no
  ``STATUS`` bit.

A timing breach on any line of a block row, or a short line among its first
three, makes the whole block row pass unchanged. A short fourth line makes
the blocks from the one that holds its first missing column onwards pass
unchanged, and the earlier blocks keep their decisions. A reference row that
breaks its rules sets ``STATUS.PREV_TIMING`` or ``STATUS.NEXT_TIMING`` when
its window closes, and the lines that need it pass unchanged.

These outcomes hold for lines that move by less than ``P`` cycles from their
predicted times, which is all the checks need to see a breach. Within that
rule no line is lost and no row's references are kept from a line that can
use them; the losses below need lines that move by ``P`` or more. The block
table has a bank for each block row modulo 3, which every line of the row
fills, so each line reads its own row's vectors and decisions, and a row's
first line writes the bank of the row three above, whose last line left at
least nine line starts before. A fourth line more than 97 cycles late (95 in
``soft``) comes after its row's first line has read the table, which then
shows the vectors of the row's earlier lines, unchanged.

The stripe delay and both reference strips hold ``N`` lines each, in slots
of 384 pixels where ``L`` is at most 384 (``N = 8``), of 432 where ``L`` is at
most 432 (``N = 7``) and of 512 above (``N = 6``). Slots are taken in turn,
from slot 0 at each ``sof``, whether a line is stored or not, and row ``n``'s
references go into the slot of stripe line ``n``. A stored line waits from
its ``sol`` until its output starts, ``D - 7`` cycles later (``D - 9`` in
``soft``), and is then output until its last column. A line is stored only
where neither the last stored line of its slot nor that of the next slot
waits. A lost line never leaves (``out_valid`` stays low in its cycles),
writes nothing into the block table and sets ``STATUS.OVERRUN``. A block row
whose lines are all lost writes nothing, so its bank keeps the entries of the
block row three above it, and the next block row takes that row's corrected
vectors as its upper neighbours.

A line can be replaced while its block row has broken no rule, a short
fourth line aside. Row ``n``'s references are written into its slot only
where line ``n`` is stored and one of lines ``n - 2`` to ``n + 1`` can be
replaced. They are not written, and ``OVERRUN`` is set, while a line of the
slots from two before its own to the next one is being output with its
reference rows good and can be replaced, since it may read the slot's old
row anywhere. The old row counts as gone once row ``n``'s window opens. A
line's replacement is settled when it is launched, some cycles before its
wait ends, so a line of the next slot that can be replaced and then has more
than 7 cycles of its wait to run passes unchanged, one with 7 or fewer keeps
its replacement, and ``OVERRUN`` is set. Row ``n`` counts as whole only
where it was written, arrived whole inside its window, and no such line
still waits when the window closes. Where it does not, lines ``n - 2`` to
``n + 1`` pass unchanged.

At ``T`` of at least 256 and ``L + 64``, line ``n + N - 1`` starts more than
``D - 7`` cycles after line ``n`` where every line moves by less than ``P``, so
no line is lost. A slot comes round again ``N`` line starts later, and that
can fall while a line that reads the old row is output only where the lines
between are early by most of ``P``. Those early lines then have broken the
block rows of the lines that read the old row, or of all that read the new
one, so no row is kept out.

Edge-softened replacement (``soft``)
------------------------------------

The final RTL drop is delivered as a second revision, ``soft``, beside the
base. Everything above holds for it, with three changes. The correlation's
peak search also finds the sum of a runner-up and measures by how much the
period beats it. Each block sums those margins over its four lines in the vote
memory. A replaced block then no longer overwrites its pixels outright:
every luma and chroma sample is blended with the original by a 4-bit weight
made from the block's summed margin and the pixel's distance to the block
edge. Ports and ``D`` are the same in both revisions.

Runner-up and margin
^^^^^^^^^^^^^^^^^^^^

At every pixel with a period ``p`` other than 0, the runner-up is the
candidate (see Correlation) with the least sum among those that are neither
``p`` itself nor near one of its multiples, and the smallest lag among equal
sums. A lag ``k`` is near the multiple ``n * p`` (``n >= 2``) where
``|k - n * p| < n``: a period found to within one lag puts its ``n``-th
multiple within ``n`` lags of the true one. It may be deep or shallow.
Multiples of the period are usually deep themselves, so on a clean texture
they agree with ``p`` and do not count against it. On a texture whose period
is not a whole number of pixels, such as 12.5, the deepest lag near a
multiple (25, or 37 and 38) stands off the multiple of the period found (12
or 13), so the lags near a multiple are left out too. Any other candidate, deep or
shallow, competes with ``p``. The runner-up sum is::

    R(x) = S(r, x)    for the runner-up r
    R(x) = C(x)       where there is no such candidate

``C(x)`` is the largest sum of the valid lags, so ``R(x)`` is also the least
of ``C(x)`` and the sums of those candidates. The pixel's margin, in units of
16, is::

    m(x) = max(0, R(x) - S(p, x)) >> 4

A competing candidate can lie deeper than the period itself, since the
period is the smallest deep lag, not the deepest. The margin is then 0. The margin is 0 to 255. It is 0 wherever the period is 0,
including pixels whose contrast is below ``CONTRAST_MIN``.

For example, with ``DEPTH`` 4 and contrast 900 (``H`` 225), a pixel whose
candidates are lag 12 (sum 150), lag 17 (sum 330) and lag 24 (sum 60) has the
period 12, whose multiple 24 does not count (nor would 23 or 25, or 34 to 38), and the runner-up 17, so its
margin is ``(330 - 150) >> 4 = 11``. Had lag 17 summed 100, it would still
have been the runner-up, and the margin 0.

Summed margin
^^^^^^^^^^^^^

The vote adds each pixel's margin to its block with the pixel's column
weight, the same weight that its period gets in the bins (see Vote). A pixel
whose period is 0 adds nothing. The block's summed margin ``M`` is kept in
bits 255:240 of the block column's vote record, an unsigned number that is
written, read back and added to like the bins: the first line of a block row
writes its own sum, the next two add theirs, and the fourth line's sum is
added when the peak is searched. The column weights of one block add up to
at most 16 on a line, so ``M`` is at most 4 x 16 x 255 = 16,320 and needs no
saturation. In the ``soft`` revision the record always has eight words,
whatever ``LAGS`` is, so that bits 255:240 exist.

``M`` counts the margins of every pixel with a period, also of those that
voted for another lag than the peak. So the peak's own count ``N`` (its bin,
0 to 63) limits the weight too, and the margin weight of the block is::

    Wm = min(15, M >> MARGIN_SHIFT, N >> 2)

with ``MARGIN_SHIFT`` from the ``SOFT`` register (reset value 7, so that an
average margin of 30 or more over the 64 pixels gives full weight). Full
weight needs at least 60 of the block's 64 votes on the peak, and a block
split half and half between two periods gets at most 8.

A block whose ``Wm`` is 0 is not replaced, whatever the selection chose: its
corrected vector is ``v``, and it counts as not replaced for its neighbours'
selection and softening, in the block table, and on ``out_replaced``.

Blend weight
^^^^^^^^^^^^

Inside a 16x4 block a pixel sits at column ``cx = x mod 16`` and row
``cy = y mod 4``. A replaced block is softened towards the original only on
the sides where the block across shows another vector, so that an area shown
at one vector is corrected uniformly inside and blends only where the vector
changes. A side is softened where the neighbour's corrected vector, as the
block table holds it, differs from the block's own. An unreplaced neighbour's
corrected vector is its incoming vector, so a block corrected to the vector
of the blocks round it is not softened at all. A side on the picture's edge,
or on the stripe's overlap, is never softened: a missing neighbour (above
block row 0, or beyond the first or last block column) and the overlap
blocks themselves (block columns 0 and ``L/16 - 1``, whose pixels the
neighbouring stripe engines put out) count as the same vector. So an
overlap block's upper side is never softened, and its sides towards the
inner blocks are compared like any other. The left, upper and right
neighbours are decided by the time the block's first line leaves (see
Pipeline and latency). The block below is decided only after the block's
last line has left, so the lower side is never softened. The upper side of
that block below is softened instead, where it is replaced and the two
differ.

For luma, the distance to the side edges is ``h``, the least of ``cx`` where
the left side is softened, ``15 - cx`` where the right side is softened, and
3. Chroma blends Cb and Cr of one 4:2:2 pair alike, so it takes the distance
of the pair, ``hc``, the least of ``2 * j`` where the left side is softened,
``2 * (7 - j)`` where the right side is softened, and 3, with ``j = cx >> 1``.
The distance to the upper edge is ``u``, which is ``2 * cy`` where the upper
side is softened and 3 otherwise, since a block is four lines high and
sixteen columns wide. A sample's distance to the nearest softened edge
is ``t = min(h, u)`` (or ``min(hc, u)`` for chroma), and its edge weight is:

=========  ===========
``t``      edge weight
=========  ===========
0          4
1          8
2          12
3 or more  15
=========  ===========

A block replaced alone, with every neighbour at another vector, thus gives
weights of 4, 8 and 12 on its first three columns from the left and right
edges, 4 on its first line and 12 on its second, and 15 elsewhere.
Where no side is softened, ``t`` is 3 everywhere and every sample gets the
block's ``Wm``.

The weight of a sample is ``w = min(Wm, edge weight)``, 1 to 15 in a replaced
block. It acts as ``f = w`` sixteenths, except that ``w = 15`` acts as
``f = 16``, so the middle of a confident block is replaced in full.

Blend
^^^^^

With ``O`` the original sample (the stripe pixel's luma or chroma) and
``Rp`` the replaced one (the rounded average of the references, as in
Replacement), each component leaves as::

    out = O + ((f * (Rp - O) + 8) >>> 4)

where ``Rp - O`` is a signed 9-bit difference and ``>>>`` shifts right
arithmetically, so halves round towards plus infinity. The result always
lies between ``O`` and ``Rp`` and needs no clipping. ``f = 0`` gives ``O``
and ``f = 16`` gives ``Rp``. Chroma is read for the replaced sample from the
column of the same parity as before, and blended with the original chroma of
the same column, so Cb is only ever blended with Cb and Cr with Cr.

A replaced block keeps its corrected vector on ``out_vector`` and
``out_replaced`` high on every pixel, whatever the weights. A block that is
not replaced, also one whose ``Wm`` is 0, and every line that passes
unchanged (see Replacement and Broken lines), leaves exactly as in the base
revision.

Example
^^^^^^^

Take ``DEPTH`` 4, and a pixel with contrast 900, so ``H`` is 225. Its
candidates are lag 7 (sum 410), lag 12 (150), lag 19 (300) and lag 24 (60).
Lags 12 and 24 are deep, so the period is 12, and 24 is its multiple. Of
lags 7 and 19, the runner-up is 19 with the lesser sum. The margin is
``(300 - 150) >> 4 = 9``.

Say the block's 64 pixels sum to ``M = 1,190``, and 52 of them voted for
lag 12. With ``MARGIN_SHIFT`` 7 that gives ``1190 >> 7 = 9`` and
``52 >> 2 = 13``, so ``Wm = 9``. Take the block replaced alone inside the picture, so that its
left, upper and right sides are softened. On the block's second line
(``cy = 1``) at ``cx = 1``, luma has ``t = min(1, 2) = 1`` and edge weight 8, so
``w = 8``. The pixel's chroma (Cr, in the pair ``j = 0``) has ``t = 0`` and
weight 4. With original luma 200, replaced luma 120, original Cr 128 and
replaced Cr 135:

* luma: ``200 + ((8 * -80 + 8) >>> 4) = 200 - 40 = 160``,
* chroma: ``128 + ((4 * 7 + 8) >>> 4) = 128 + 2 = 130``.

At ``cx = 6`` on the block's last line both have ``t = 3``, so ``w = 9``.
The chroma of that even column is Cb, and with the same values as above
(original 128, replaced 135) it gives ``128 + 4 = 132``, while luma gives
``200 - 45 = 155``.

Pipeline and latency
^^^^^^^^^^^^^^^^^^^^

The drop adds logic in two paths that are already full at 12.12 ns, so it
gets stages of its own. A full adder or a 4-input multiplexer takes about
1.2 ns at ss in sky130hd, so each stage below holds about three 12-bit
comparisons in series, or one short multiplication.

=================  ============================================================  ======
unit               stages                                                        cycles
=================  ============================================================  ======
correlation        valid-range flags beside the deep test, then the lags near    +3
                   the multiples of ``p`` beside two runner-up comparisons
                   over groups of four lag pairs and ``S(p)``, then two
                   comparisons over the groups, then the last one beside
                   ``R - S(p)`` for both of its inputs, and ``m(x)``
vote               weighted margin in the column stage, ``M`` in the merge,      0
                   ``M >> MARGIN_SHIFT`` in the cycle of the peak search, and
                   the least of that and ``N >> 2`` as the peak leaves
selection          ``Wm`` rides along the five stages from the peak to the       0
                   block table. The choice stage drops the replacement where
                   ``Wm`` is 0, and the last stage compares the corrected
                   vector with that of the entry above
output             side flags from neighbouring entries and the upper edge's     +2
                   weight in ``Wm`` at the table read, then the weight and
                   difference ``Rp - O``, then the product, then the sum in
                   the output register
=================  ============================================================  ======

The three correlation stages move every decision three cycles later, and the
two output stages start the output path two cycles earlier. Both come out of
the 46 spare cycles of the latency budget, which leaves 41, and ``P`` stays
112. The selection has six register stages, the last of them the table
entry, which is written at the end of the fifth cycle after the peak's, as
the schedule in Why ``P`` is 112 counts. The schedule's other rows differ
from the RTL by a few cycles, so the cycles that matter are counted here
from the RTL. They are fixed pipeline depths, the same for every
``T`` and picture, and a simulation of the workload case showed the same
numbers. Cycles count, at ``LAGS`` 40, from the one that carries the ``sol``
of the block row's fourth line on the pins.

==============================================  ==============  ==============
event for block column ``bx``                   base            ``soft``
==============================================  ==============  ==============
peak leaves the vote                            ``16bx + 54``   ``16bx + 57``
table entry written, at the end of the cycle    ``16bx + 59``   ``16bx + 62``
entry read for the block row's first line       ``16bx + 100``  ``16bx + 98``
cycles to spare                                 40              35
entry ``bx + 1`` read, for the right side       --              ``16bx + 99``
cycles to spare, right side                     --              20
==============================================  ==============  ==============

So the decisions meet the deadline of ``16 * bx + 90`` cycles as in the
base. Each table entry holds one flag, set where the block's corrected
vector equals that of the block above, and in block row 0 and block columns
0 and ``L/16 - 1``. The selection
makes it while it decides the block, from the upper entry, which it reads
before the rewrite. The left and right sides are compared by the output. It
reads entry ``bx`` in cycle ``16bx + 98`` and entry ``bx + 1`` in the next,
and compares their corrected vectors. That gives the right side of ``bx``
and the left side of ``bx + 1``, except that the sides of blocks 1 and
``L/16 - 2`` that face the overlap blocks, and the line's ends, count as
equal. Entry ``bx + 1`` is
written in cycle ``16bx + 78``, so the right side has 20 cycles to spare. So
in the ``soft`` revision the output reads entry ``bx`` from cycle
``16bx + 83`` on, seven cycles ahead of the base's deadline of
``16bx + 90``, and the decision must be written by then. The same read takes the upper edge's
weight on the line into the block's weight. That is exact because the edge
weight only grows with the distance, so the weight of ``min(h, u)`` is the
lesser of the weights of ``h`` and ``u``.

Each side is thus compared with what the table holds for the block across
at the time of the read. A block that gets no decision in a block row, as
one whose first column is missing from a cut fourth line, leaves unchanged
with its own ``v``, and the neighbour's side is compared with that vector,
the one that the block shows.

Register
^^^^^^^^

The ``soft`` revision adds the ``SOFT`` register at address ``0x07``
(``MARGIN_SHIFT`` in bits 3:0, reset 7, copied at each stripe ``sof``) and
reads revision ``0x02`` in ``ID``. ``MARGIN_SHIFT`` takes 0 to 10. Above 10,
``M >> MARGIN_SHIFT`` could never reach 15, since ``M`` is at most 16,320, so a
write of 11 to 15 stores 10 and reads back as 10. In the base revision address ``0x07``
reads 0 and ignores writes.

Layout
^^^^^^

The ``soft`` revision goes into the same slot of the stripe engine as the
base, so its outline, rows, tracks, macro places, pins and channel keep-outs
are the base's. ``make soft-layout`` reads them from the base's floorplan
database (``FLOORPLAN_FROM``) and builds the same floorplan around the soft
netlist. Taps and the supply grid come from the same scripts on the same
floorplan and are identical to the base's. Only the placement regions are
made again for the soft netlist's cells, and then every stage from taps to
the ECO runs as in the base.

The drop's cells go into the base's regions. With the block table's three
banks the three west-zone units fit the zone's height only with their
regions at 73% (the base's are at 66%), which ``flow/settings.tcl`` gives
all three.
The blend stages sit in the output assembly with the decision store
that they read, and with the logic ahead of the blend and ``out_pixel``
registers, found by tracing their inputs back to the next register. That
region runs the whole read channel from column 0 to the east zone, about 30%
full (run r28). The read capture strips are filled to 35% in place of 50%, which
leaves room for the clock delay cells that the ECO adds beside the macro
clock pins.

The read channel between the stripe and previous rows carries the read pins
of six macros and their capture strips, and in the soft revision it has no
free rows left beside the pins. A read pin whose first load stood along the
channel then kept a long net over the SRAM's 27.56 fF, and each round of
capacitance repair put one more buffer in front of the last, 22 on the
worst read path of run r16. The soft layout therefore places a ``buf_4`` in
the row next to each of the 320 read pins before global placement and holds
it there. Its ECO takes out a balancing delay cell that the legalizer moved
more than 50 um (the base does too since run r19, with its trunk), and also
has steps that the base's leaves off: clock nets over the slew limit get a
``clkbuf_16`` driver before balancing and after it, a signal net that the
router took the long way round gets a ``buf_8`` at the far point of its
wire, an output port behind a cell that is no buffer gets a ``buf_8``, and
repair runs three rounds. In run r17 only the first of these had work to do
(six cells); the others mended the trials on the first soft netlist (run
s3). Since run r27 its tree stage also puts the buffer that a clock gate
drives alone beside the gate, its repair after the tree keeps 0.3 ns of
setup in hand where the base's keeps 0.6, and its ECO gives the nets still
over the slew limit after the repair rounds, and again after the output
buffers are made stronger, a ``buf_8`` at the far point of their wire where
it runs 100 um or more. These are the soft revision's own values in
``flow/settings.tcl``, and the base's database is built from the base's
values alone.

The floorplan check holds the soft revision to a final utilization of 57%,
of which placement reaches a share of 0.863, so it expects 49.2% at
placement and allows 48.2% to 52.2%, and it caps the soft west zone at 69%.
These values were set with the block table's second bank (run r24). The
last soft layout that closed, run r27's, of the RTL before the stripe slots
and the third table bank, placed the zone at 70.0% and routed with no
violation. No soft layout of the present RTL has closed: in run r28
its placement filled the zone to 79.4% and global route left 3,781 gcell
edges over, and the trials of run r29 are in its run record, so the soft
revision's floorplan check fails on these values until a layout of it is
seen to route.

Register port
-------------

The register bank lives in the ``clk`` domain. The port is a four-phase
handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and holds them until ``reg_ack`` rises. It
then drops ``reg_req``, and the block drops ``reg_ack``. The request is
captured in ``reg_clk`` flops, its level crosses into ``clk`` through
``rpr_sync``, the access is made there, and the acknowledge level crosses back
through ``rpr_sync``. ``reg_ack`` and the read data are driven from
``reg_clk`` flops.

Reads take their data from a ``clk``-side holding register that only a read
loads and no reset clears, so a core reset in the last cycles of a read cannot
change data that is already on its way. The access is the AND of the
synchronized request and a flop that is set while the core is ready and no
request is seen, both cleared by ``rst_n``, so a core reset can only lower it,
in whatever order the reset tree clears the flops.

Resets
------

Each reset is asserted asynchronously and released through
``rpr_reset_sync`` in its own domain. In ``test_mode`` the synchronizers are
bypassed, so the tester owns both resets. A ``rst_n`` pulse is then a full
core reset whatever its length, even one that asserts and releases between two
rising edges of ``clk``, and it leaves the block as a longer ``rst_n`` does.

``rst_n`` alone clears the video pipeline, the line timing, the block table,
the register bank and the ``clk`` side of the port. ``ENABLE`` comes out at
0, so ``out_valid`` stays low until software enables the block again and a
``sof`` arrives. While ``rst_n`` is asserted, no stream is accepted and no
register access is made. The ``reg_clk`` side keeps its held address, write
data and read data, and sets the sticky ``STATUS.CORE_RESET`` bit while the
synchronized core-ready is low. It counts an acknowledge only if core-ready
has been high since the request was issued. A request caught by a core reset
is issued again once core-ready returns, so every request gets exactly one
acknowledge.

``reg_rst_n`` alone clears the ``reg_clk`` side of the port's handshake and
``CORE_RESET``. The ``clk`` side sees the request drop through its
synchronizer within three ``clk`` edges, so the port reset reaches no ``clk``
register directly. The video path runs on. A write that was in flight is made
whole or not at all.
After release the port starts a new request only once the acknowledge from
before the reset has dropped.

Clocks and modes
----------------

=========  ===========================  ========================================
clock      period                       use
=========  ===========================  ========================================
clk        12.121 ns (82.5 MHz)         every stream, unit and macro
reg_clk    37.037 ns (27 MHz)           register port, asynchronous to ``clk``
=========  ===========================  ========================================

In mode ``func`` ``scan_en`` and ``test_mode`` are 0 and both clocks run at
their periods. In mode ``shift`` both are 1 and both clocks shift at 40 ns
(25 MHz). Every flop is a scan flop, and chains never cross clocks. Every
clock gate is ``rpr_clock_gate``, around ``sky130_fd_sc_hd__sdlclkp`` with its
test enable on ``scan_en``. Gates sit on the correlation array, the vote
histogram, the block table and the register bank.

Setup is timed at ss, 1.60 V, 100 C, and hold at ff, 1.95 V, -40 C as well,
with 5% on-chip variation on cells and nets. The SRAM views are typical only.
A 10% margin covers variation but not the move from typical to a corner, so
the constraints first scale the SRAMs' delays and checks by the standard
cells' own ratio between the corner and typical, and then add the 10%.
Uncertainty is 0.36 ns for setup and 50 ps for hold in every mode.

Memories
--------

All ten macros are 1rw1r SRAMs from the PDK's ``sky130_sram_macros``, behind
``rpr_sram_512x32`` and ``rpr_sram_256x32``. Port 0 writes and port 1 reads.
Read data appears after the falling edge, so every read is captured by flops
beside the macro's output pins, with half a period to reach them.

==============  =======================================  =====  ========================================
role            macro                                    count  organization
==============  =======================================  =====  ========================================
stripe delay    ``sky130_sram_2kbyte_1rw1r_32x512_8``    3      ``N`` line slots (6 to 8), two pixels a word
previous strip  same                                     3      ``N`` rows, row ``r`` in slot ``r mod N``
next strip      same                                     3      as the previous strip
vote            ``sky130_sram_1kbyte_1rw1r_32x256_8``    1      32 block columns of 256 bits
==============  =======================================  =====  ========================================

The three macros of a stream form one space of 1,536 words, macro ``a / 512``
at address ``a mod 512``, and slot ``k`` starts at word ``k * W``, with ``W``
192, 216 or 256 words for ``N`` 8, 7 or 6. A slot can cross from one macro into
the next. A write and a read can meet in one macro but never on one word,
because the slot being written is never one being read.

Registers
---------

``LINE_LENGTH`` is 16 to 512 in steps of 16, and the stripe is 480 columns
plus 16 of overlap on each side. ``LINE_PERIOD`` must be at least
``LINE_LENGTH + 64`` and at least 256, so that slots are freed before they are
used again and the correlation array runs through its look-ahead between
lines. ``FRAME_LINES`` is a multiple of 4. Other values give unspecified
output, but never stop the block.

Size and LAGS
-------------

The number of lags moves the size most: it sets the correlation array and
the vote bins, and changes the longest period caught, not the throughput.
Because a candidate needs a lag on either side, the longest period found is
``LAGS - 1``. The first synthesis of the whole design (slow corner, flow
constraints, before the scan swap) gave:

=====  ======  ==========  =========  ===========  ========  ===========
LAGS   cells   registers   rpr_corr   rpr_select   rpr_vote  logic area
=====  ======  ==========  =========  ===========  ========  ===========
28     21,765  5,501       8,709      4,867        2,838     0.236 mm2
32     22,854  5,697       --         --           3,001     0.247 mm2
36     24,411  5,950       10,881     4,841        3,404     0.261 mm2
40     26,400  6,178       12,483     4,884        3,705     0.276 mm2
=====  ======  ==========  =========  ===========  ========  ===========

Each lag costs about 390 cells (310 in the array and 70 in the vote), against
the planned 450, and the rest of the design also came out smaller than
planned. So ``LAGS`` is 40, the end of the accepted range. The planned
33,000 cells are replaced by the measured size: 26,303 cells from synthesis
of the released RTL, and about 44,700 placed cells once the scan swap, taps,
the clock tree and repair are in (0.453 mm2, run r15). No logic is added to
make up the difference.

The smallest ``LINE_LENGTH`` that yields any period is 32. A period needs
three valid lags, which holds only for ``9 <= x <= L - 10``, so ``L`` must be
at least 19. At 32 the longest period found is 15.

The ``soft`` revision was synthesized in the same way (``make soft-synth``,
commit 9ec6f96, into ``build/soft/synth``), beside the base (``make synth``,
``build/synth``), both at ``LAGS`` 40:

============  ======  ======  =====
unit          base    soft    added
============  ======  ======  =====
rpr_corr      12,160  12,944  784
rpr_vote      3,730   4,053   323
rpr_select    4,827   5,540   713
rpr_regather  3,867   4,623   756
rest          1,719   1,759   40
total         26,303  28,919  2,616
registers     6,226   6,656   430
============  ======  ======  =====

The drop is below the 2,700 cells planned for it. The first soft RTL
(commit 8861788) came to 30,687 cells, 3,277 of them in ``rpr_corr``, because
its runner-up search kept a third copy of the 40 sums and compared all 40 lags
in a tree of 12-bit minimum nodes. Two neighbouring lags are never both
candidates (the left one needs ``S(k + 1) >= S(k)``, the right one
``S(k + 1) < S(k)``). So the correlation now forms, in the stage after the
sums, one sum for each pair of lags 2i + 2 and 2i + 3: that of its candidate,
or 4095 where it has none. Only these 19 pair sums and the pair's upper-lag
bit go down the pipeline, instead of two copies of the 40 sums. The deep test,
the first deep candidate, the valid-range flags, the runner-up tree and
``S(p)`` all work on the pairs. This took ``rpr_corr`` from 15,437 to 12,688
cells (commit 25cb2e1, 28,037 cells in all). The outputs are meant to stay
the same in every cycle, with the same ``CORR_LATENCY``. The soft bench, its
coverage and mutants, and a side-by-side simulation of the two modules run by
hand found no difference, but the equivalence tool ended without an answer in
three runs, so it is not proved (``runs/r17-release.rst``). The base's
correlation, which is signed off, keeps its own form.

The fixes of the section's review (design review H1 to H3 and H5) then added
931 cells to commit 25cb2e1's 28,037. ``rpr_select`` took 584 of them, for the
two side flags in each of the 32 table entries, the upper entry's vertical
component and replaced flag read beside its horizontal one, the compares of
the chosen vector with both neighbours and the third read of the table for
the right side. ``rpr_corr`` took 292, for the multiples of the period and
the runner-up tree's new split, which keeps five group minima and two
subtractions, and ``rpr_regather`` and ``rpr_vote`` about 50 each. A first
synthesis of the same RTL with one more bit in the vote's line margin gave
29,046 cells, 116 more of them in the unchanged ``rpr_corr``.

The fixes of the section's second review (design review D1 to D4 and D18)
then took 49 cells off commit 96d6583's 28,968. ``rpr_select`` lost 127 with
the 32 left flags, the upper entry's replaced flag and the third read of the
table, and ``rpr_regather`` took 43 for the compare of neighbouring entries,
the line's row in the output queue and the upper edge's weight, less the row
flag that had run with every pixel. The lags near the multiples (``|k - n *
p| < n``) first took ``rpr_corr`` to 13,333 cells as an OR of one decoded
period for each near one, and to 13,026 with a compare for the run of small
periods that every lag has. With the period's pair decoded once for that
test and for ``S(p)``, ``rpr_corr`` is back at its former size. The rest
grew by 58 cells and ``rpr_vote`` by 13, in units that did not change. A
first version of the side compare, which read the right neighbour eight
cycles after the block's own entry, against a copy of the block's vector,
and carried the upper distance to the output, took 148 cells more in
``rpr_regather``. It had 28 cycles to spare on the right side where this one
has 21.

Synthesis estimates that the clock is met with 0.06 ns to spare in the base,
on the running sums of ``rpr_corr``, and with 0.11 ns in the soft revision,
on the contrast's threshold in ``rpr_corr``. It gives a worst slack by ideal
clocks of -3.21 and -3.03 ns, in both cases in ``rpr_select``, the soft one
from the last selection stage into the left neighbour's register. The
unchanged units differ by a few dozen cells between runs, and sometimes by
about a hundred, as synthesis trades spare time for area.

Floorplan
---------

The ten macros cover 2.752 mm2 (nine of 683.1 x 416.54 um and one of
479.78 x 397.5 um). Three rows of three 512x32 macros stand in the east part
of the core: the previous strip on the north row, mirrored (MX) so that its
read port faces the read channel, the stripe delay in the middle and the next
strip on the south row, both R0. Each row's write port faces the channel on
the other side. The vote macro stands in the south-west corner, and the west
zone above it holds the logic that the west pins feed.

The outline follows from the 44% utilization target and the specification's
limit of 3.85 mm2 on the die. The core is the macros plus the cells over 0.44,
and the die adds the core margins of 10.12 and 10.88 um. The rows of macros
and their channels fix the height, and the macro columns with their gaps fix
the width, which comes out slightly under what the area alone would give:

========================  ====================  ==========
outline                   width x height, um    area, mm2
========================  ====================  ==========
die                       2,665.70 x 1,438.88   3.836
core                      2,645.46 x 1,417.12   3.749
core less the macros      --                    0.997
========================  ====================  ==========

Utilization is the standard cells and taps over the core less the macros, of
the final layout, as the specification's limit on the die was derived.
Sign-off's cell area leaves the 12,364 taps (15,470 um2) out, so it reads 1.6
points less. The floorplan sizes the core from the synthesized cells, the scan
swap and the 21% that timing-driven placement adds (measured on the first full
pass).

The floorplan check reads the placement, before the clock tree, repair and
the ECO add their cells, so it expects the final utilization times the share
of the final cells that placement reaches, and allows 1 point under and 3
over. The outline was sized for 44%, but the netlist with the block table's
three banks and up to eight stripe slots fills it to 58.4% in the base's
final layout, of which placement reaches a share of 0.860 (run r28). So the
check expects 50.2% at placement and allows 49.2% to 53.2%, and the base
places at 50.2%. The soft revision's figures are in the drop's layout
section.

Channels are sized from the traffic that must run along them, counted by
``runs/channel_demand.py`` from a placement (nets whose pins lie in or beside
a channel and whose span crosses a column), and then checked in global route.

=============================  =========  ==========================================
channel                        width, um  carries
=============================  =========  ==========================================
south edge                      22        next-strip writes
between next and stripe rows    52        next-strip reads, stripe writes
between stripe and prev rows    64        stripe and prev reads, output assembly
north edge                      26        prev-strip writes, block table eastward
west zone to column 0           25        line starts and addresses north-south
between columns 0 and 1         40        output-path control north-south
between columns 1 and 2         20        clock and a few control nets
beside the vote macro           25        vote write port, west zone routes
east zone                       6         ``out_*`` pin access
=============================  =========  ==========================================

The gap between columns 0 and 1 is the widest, because the output path's
control sits at the west end of the channels and reaches the write channel
and the south edge through it. The gap between columns 1 and 2 carries
little, and keeps no rows: rows end 10 um east and west of a macro, so that
repair cannot put buffers there whose nets the router then takes round the
gap (run r10).
Global route still counts a few hundred gcell edges over by one to five tracks
at the gap mouths, where macro edges and met4 straps cut the gcells, and the
detailed router closes them (see the run records).

Three rules keep that traffic small.

1. Each strip's write path (the pixel stream, the even pixel that waits for
   its odd partner, the write address) is placed in a band along its three
   macros' write pins, so it runs along the channel that the pins face and
   not through the column gaps.
2. Each macro's read data is captured in a strip along its read pins, and the
   samples that the output needs are chosen there: the stripe's half word
   (16 bits) and a reference word's luma, chroma and high chroma byte
   (24 bits). Only they reach the bank multiplexer, which took whole words
   from three columns before.
3. The output assembly (bank multiplexers, averaging, output registers)
   stands at the east end of the read channel, beside the ``out_*`` pins.

The column gaps follow no rule of the kit: 20 um already holds the pins on
the macros' east and west sides (6 and 10) with their access, and the rest is
the vertical traffic between the channels. The edge channels are 22 um or more so that rows
remain under the macros' halos for the write paths.

The west zone is the vote macro's width and 25 um. Three placement regions are stacked
north of the macro: the vote unit next to its macro's read pins, the
correlation array beside the ``stripe_*`` pins, and the selector with its
block table. Each region is sized at 66% density (73% in the soft
revision), and placement's buffers bring the base's zone to 71.8% (run
r28). A 40 um strip along the west pins is kept for the input registers.

The floorplan check caps the zone's placed density by what has been seen to
route there. The tree, repair and the ECO add cells in the zone up to the
final layout, and global route counts the zone's gcell edges over capacity
(``runs/congestion_zones.py`` on the report of global route after repair,
in the zone as far as column 0 and without those over the vote macro;
``runs/west_zone_cells.py`` for the densities, counted with the taps and end
caps):

=======================================  ================  ==========
west zone                                base r28          soft r27
=======================================  ================  ==========
region density                           66%               63%
placed density                           71.8%             70.0%
final density                            83.8%             --
edges over, global route after repair    102 (177 tracks)  --
router violations                        0                 0
cap of the floorplan check               72%               69%
=======================================  ================  ==========

The base's cap is the whole percent over its r28 placement, which routed
with no violation. The soft revision's cap of 69% was set by the rule of the
earlier runs, its own placed density plus 2 points but no more than what its
growth takes to the densest final zone then known to route; its r27 layout
routed at 70.0%, over that cap. The drop's layout section says why it
stands.

Pins are on met3 on the west and east edges and met2 on the north and south
edges, in the order of ``flow/pins.order``: ``prev_*`` north, ``stripe_*`` in
the middle and ``next_*`` south on the west edge, ``out_*`` on the east edge,
``reg_*`` on the north edge over the west zone, ``clk`` and ``rst_n`` at the
middle of the south edge with the scan ports.

The final RTL drop keeps this outline; its cells and their regions are in
the drop's Layout subsection.

Clock tree
----------

``clk`` enters at the middle of the south edge, in the gap between columns 0
and 1. Each macro's clock pins share a leaf buffer with the capture flops of
its wrapper, placed among those flops, so that the half-period read and the
capture see the same clock. The target is 300 ps of skew across all
registers and macro clock pins at every corner, so that the port registers
stay inside sign-off's window around the mean arrival, and the project's
skew report measures it (``make skew``). ``reg_clk`` has its own small tree
from the north edge.

The base revision's ``clk`` has the trunk by script (``flow/trunk.tcl``,
``cts::trunk`` 1, from run r19): a root buffer at the pin in the south
channel, a hub at each channel crossing of the pin's column gap (x =
1,242.7 um; channels at y = 22.1, 476.1, 952.2 and 1,415.0 um), a branch
beside each hub, arm repeaters every 800 um along each channel and one tap
for the sinks of each 350 um of channel. The west zone's registers are
gathered into taps of at most 128 under a small tree, fed from the root by
repeaters along the south channel and north through the gap east of the
vote macro. The two large clock gates (the correlation array's 2,002
registers and the vote record's 256) move to their registers and get taps of
their own. Each macro leaf drives a buffer for each of its macro's clock
pins, in the channel nearest the pin, and one for each group of at most 18
of its flops; a pin or flop that stands by another channel than its leaf
goes to that channel's tap instead, since the net from the leaf would cross
the macro row through a crowded column gap (one was routed 5 mm round them,
run s5). So the write-port clock pins (``clk0``) of the stripe, next and
previous SRAMs hang from the taps of the channel below or above them, and
each read port (``clk1``) stays on its leaf with the capture flops; the vote
SRAM's leaf keeps both. The tree builder works below the 63 taps only.

The tree is then balanced from the root down (``balance_tree``): each buffer
or clock gate of the tree gets, in front of its input, padding cells
(``clkbuf_4``) for what the latest leaf below it lacks against the target
once the padding above it is counted, so that a whole subtree moves by one
chain high in the tree. The leaves' own rounds follow with delay cells and
smaller drivers. The ECO stage does the same on the extracted wires: three
rounds from the root down against the leaf mean at the 0.97 quantile, then
the leaves' rounds, and its later repairs leave the tree's nets and cells
alone. A leaf round that widens the spread is taken back, and a register
that a repair makes larger keeps its old cell where the legalizer would move
it more than 50 um, so that its balanced leaf keeps its length (run s9). On the base of run r19 the skew report reads 264, 188 and 124 ps at
ss, tt and ff, with a mean insertion delay of 4.338, 2.396 and 1.576 ns, and
the port registers within 141 ps of the mean at ss. The builder's tree that
the base had up to r18 read 329, 257 and 172 ps, with a mean of 5.083 ns at
ss.

The plan's first trunk, from the pin north to the channel crossings with
arms along the channels, was built by script and tried (run r10). Placed, it
halved the raw spread of the leaves, but routed it spread them over 1.1 ns,
because every arm had its own chain from the pin and all of them ran through
the same gap and read channel. The trunk with shared hubs (run s4) reached
its taps between 1.5 and 3.4 ns and was padded at the taps by up to 2.2 ns;
routing then moved the taps 0.5 to 0.65 ns apart, and the ECO's rounds at
the leaves could not bring them back. What changed in run s5 was the
padding high in the tree, the macro leaves' far loads on their own
channel's taps, and the ECO's repairs held off the tree after balancing
(one had put two buffers on a macro leaf's net, 0.4 ns on its sinks).

The nets that the trunk, the macro leaves and the balancing cells drive
come from ``insert_buffer``, which types them as signal nets, while the
builder's own nets are clock nets. They are typed as clock nets before
global routing. As signals, the repair on the global routes of run r19 read
them worse in full than in its own view and was taken back whole, so the
correlation array kept the sizes chosen on the placement's estimates and the
base closed 0.375 ns under its builder's tree at ss (run s7). Typed where
they are made, they took the clock nets' estimate and layers from the
clock-tree stage on, and the base's leaves ended 0.32 ns apart (run s8).

The soft revision has the same trunk since release 1.5. On the drop's
netlist the builder's tree reached global route 0.78 ns short of the clock
and balanced to 690 ps at ss, the trunk to 442 ps with 0.98 ns of setup to
spare (run s8). In release 1.5.1 the soft revision's leaves ended 0.31 ns
apart at ss (313 ps by ``make skew``, run r22). The ECO counts each delay
cell's guessed delay 1.3 times, so the finest cell (some 0.24 ns, counted
0.312 ns) could not fill that gap without passing the target. A delay cell
may now end its leaf up to the balancing tolerance of 0.03 ns past the
target, which took the soft revision to 282 ps at ss and the base from 267
to 262 ps.

With the function mends the soft netlist grew by 3,700 cells in the same
west zone, and its leaves ended 0.45 ns apart at ss (447 ps by ``make
skew``, run r27). The latest 100 were those behind the block table's
vector gates, each 150 to 250 um from the buffer that the builder put amid
its registers and driving that wire at 0.40 to 0.46 ns of slew, and the
ECO's leaf rounds found no room near the early leaves for their delay
cells. With each gate's lone buffer beside the gate from the tree stage on,
the soft revision's leaves end 0.35 ns apart (349 ps at ss, 238 at tt, 171
at ff), still over the target at ss.

Power grid
----------

The grid uses met1 rails, met4 straps in pairs every 40 um over the logic
zones and channels, and met5 straps every 54.4 um east-west over the whole
block, joined to the macros' met4 supply pins. The block is fed only at the
met5 strap ends on its west and east edges, where the neighbouring stripe
engines continue the straps. Signals use met1 to met4. Static drop must stay
within 3% on each rail with every SRAM taken as 10 mW. At the chip level this
block's share of the drop adds to the grid above it.

Scan
----

Every flop is swapped for its scan twin after the floorplan and stitched by
location after global placement into 8 chains: 7 on ``clk`` and 1 on
``reg_clk``, so no chain crosses clocks. Clock gates open on ``scan_en``.
Shift runs at 25 MHz on both clock pins with ``test_mode`` high, which also
bypasses the reset synchronizers.

Timing at sign-off
------------------

RPR is one flat level, so sign-off's own timing of the flat layout is the
block's flat timing, and no separate flat run is needed.

RTL freeze
----------

The RTL was frozen at commit e32ab70, after the first whole sign-off runs
called for no RTL change. From then on an RTL change needed a reason from a
report, a review or a failing test. Four changes have followed, each with
its test:

* the read samples chosen beside each macro (commit a3a515c), because the
  read channel's global route overflowed on whole read words (run r08);
* the three faults of the function F1 to F3 of the design review.

The specification's limits took in the first outline at the freeze, and
then the 44% outline of the Floorplan section, which replaced it:

========  =====================  =========
outline   width x height, um     area, um2
========  =====================  =========
die       2,665.70 x 1,438.88    3,835,622
core      2,645.46 x 1,417.12    3,748,934
macros    ten, as placed         2,751,559
========  =====================  =========

The first outline was 2,889.72 x 1,498.72 um (4,330,881 um2). Faults of the
function found after the freeze are listed in the design review as its F
rows, with their fixes in this specification, the model and the RTL, or the
reason for none yet.
