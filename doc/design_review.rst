Design review
=============

The plan was reviewed before design work began, by reviews that saw only the
requirements and the plan and worked concrete cases through it. A second
reading of the plan and the requirements added S1 to S4. The F rows are faults
of the function found after the RTL freeze, each shown by a failing case and
settled in the specification and the model before the RTL was fixed. Each row
gives the
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named as in the test plan
(``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ten macros cover 2.752 mm2. A 2.8 x 1.4 mm core gave 38.5%
       utilization at 0.45 mm2 of cells, and three macro rows with four 40 um
       channels did not fit its height.
     - high
     - Outline derived from the LEF sizes and the measured cell area, with the
       channels counted in the height.
     - floorplan check in CI; global route of the base with no overflow
   * - R2
     - The macros have pins on all four sides. Read addresses landed in the
       write channel, and one channel carried more nets than it had tracks.
     - high
     - A channel on every macro side. Writes travel one pixel a cycle and are
       packed beside each macro, and a strip's three read words are
       multiplexed beside the macros.
     - global route with the congestion map in the run record
   * - R3
     - Most cells sat in the west zone, about 59% placed and more after the
       tree and repair, while the channels stayed a quarter full.
     - high
     - West zone held at or below 55% placed; the selector and re-gather logic
       live in the channels.
     - floorplan check (zone densities), base and soft netlists
   * - R4
     - A window reaching 16 + ``LAGS`` columns to the right never measured
       period 20 in block 30, and the last blocks' look-ahead fell outside the
       line.
     - high
     - Symmetric sample pairs (reach 8 + ``LAGS``/2 each side), lags outside
       the line not voted, and the array clocked through the look-ahead.
     - bench runs ``edges`` and ``short_line``
   * - R5
     - Reference streams had no ``sof`` and arrival was bounded on one side,
       so a row one line early was filed one row off.
     - medium
     - ``prev_sof`` and ``next_sof``; each reference row has a window, and a
       breach makes the lines that need it pass unchanged.
     - bench run ``reference``
   * - R6
     - Splitting the vector in halves put a replaced block about 8 pixels off
       at 24 Hz film phases.
     - medium
     - ``stripe_phase`` in 32nds, with the offsets rounded from ``a * v``.
     - bench run ``phase`` (phases 0, 6, 16, 26)
   * - R7
     - Five bins a word in 7 words held only 35 lags and lost the word kept
       for the drop's margin.
     - medium
     - Bins packed across the 256-bit record of each block column, bits
       255:240 kept for the margin.
     - bench run ``saturate``
   * - R8
     - An acknowledge in flight during a core reset reached ``reg_ack``, and
       the request was answered twice. Reset values moved the latency
       silently.
     - medium
     - Acknowledges counted only while core-ready has stayed high; requests
       caught by the reset issued again; ``ENABLE`` resets to 0 and
       ``CORE_RESET`` tells software.
     - bench runs ``core_reset`` and ``port_reset``
   * - R9
     - A fourth line arriving late made block 0 miss its output time.
     - medium
     - Lines start exactly ``LINE_PERIOD`` apart; a late or early line sets a
       status bit and its block row passes unchanged.
     - bench run ``line_timing``
   * - R10
     - A clock trunk from the west edge put the east output registers about
       2 ns after the west input registers.
     - medium
     - Clock enters at the south middle, runs to the centre of the macro
       block and splits into delay-matched arms.
     - skew script and sign-off's clocks check (not run yet)
   * - S1
     - The SRAM views are typical only. A 10% derate covers variation, not the
       move to the slow corner, so a half-period strip read could sign off
       clean and fail in slow silicon.
     - high
     - The constraints scale the SRAMs' delays by the standard cells' own
       ratio between each corner and typical before adding the 10%.
     - constraints; timing at placement and sign-off's timing check
   * - S2
     - The last block row of a 1080-line frame at ``a = 1/2`` and ``vy = 2``
       read row 1080, which does not exist, from an older slot.
     - medium
     - ``FRAME_LINES`` register; rows outside the frame count as outside the
       strips when the block is decided.
     - bench run ``frame_edge``
   * - S3
     - Columns 16 to 23 and 489 to 495 cannot test lag 32, so the first and
       last own blocks collect at most half their votes for long periods.
     - medium
     - Those columns vote nothing, and the nearest column with every lag
       valid counts once for each of them.
     - bench run ``boundary``
   * - S4
     - A core reset between the acknowledge and the capture of read data
       could hand the host reset values with a valid acknowledge.
     - medium
     - Read data held on the ``clk`` side in a register that only a read
       loads and no reset clears.
     - bench run ``core_reset`` (reset in each handshake phase)
   * - F1
     - Row 4 comes 100 cycles late, row 5 cuts it after 40 pixels and row 6
       cuts row 5 after 6. Row 6's block 0 decision overwrote the entry that
       row 4 was still using for block 2, so row 4's last 3 pixels left with
       block 0's vector.
     - medium
     - The output keeps eight block decisions in the order they are read,
       instead of one for each of two line lanes and each block parity.
     - cases ``double_cut`` and ``block_cut``, bench run ``line_timing``
   * - F2
     - ``VOTE_MIN`` 0 on a flat block, whose histogram is empty. The peak
       search returned lag 1, so a vector one off its neighbours was pulled
       back to theirs and the block replaced.
     - medium
     - A peak needs a count of at least 1 as well as ``VOTE_MIN``.
     - case ``vote_empty``, bench run ``saturate``
   * - F3
     - ``L`` 48 at ``LAGS`` 32 makes ``F`` and ``G`` one column, 24. It took
       both counts, 9 + 8, so block 1 collected 17 votes a line, more than its
       16 columns. At ``VOTE_MIN`` 49 three textured lines gave a peak (51)
       where 48 would give none.
     - low (``LAGS`` 40 has no such ``L``)
     - That column counts once for both sides, ``L - 32`` times.
     - case ``boundary_48``, ``make variant-bench``
   * - F4
     - Row 4 comes 100 cycles late, row 5 cuts it after 33 pixels and row 6
       cuts row 5 after one. The pixel counter takes the strip slot of the
       last line launched five cycles after a launch, so row 5's pixel left
       as row 6's first.
     - low
     - Each launch carries its slot and ``sof`` flag along the five-cycle
       delay to the pixel counter.
     - cases ``one_pixel_line`` and ``few_pixel_cut`` (cuts after one to four
       pixels), bench run ``line_timing``
   * - F5
     - A block row's fourth line cut short by an early ``sol``, with the next
       line less than ``P`` early (possible where ``T - L < 112``), loses the
       peaks of the whole blocks some 36 columns before the cut; those blocks
       then leave with the row above's decisions, where Broken lines says
       the earlier blocks keep theirs. Found in release 1.5 by a scratch
       case outside the repository: 176 mismatches on both revisions.
     - medium
     - A line that starts during the last one's look-ahead waits for the
       correlation array, which runs the last one's columns to its end, and
       every line of a block row reads its row's own bank of the block table.
     - cases ``fourth_line_cut``, ``early_fourth_cut`` and
       ``early_after_fourth``, bench run ``boundary``

The floorplan at the 44% outline changed the architecture, so its section of
the plan was reviewed once more by a review that saw only the requirements
and that section, before the base's first full run on it. Its findings, in
the G rows:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The final RTL drop's cells do not fit the regions the section gives
       them: the west zone can take about 770 of 2,700 cells under its
       density cap, and the rest would raise the output region's density by
       19 to 57 points.
     - high
     - Open. The soft revision recomputes its regions for its own netlist
       inside the same outline, and the drop came out at 4,100 cells, most
       of them in the correlation array.
     - the soft revision's layout run
   * - G2
     - Regions start at 50% and placement adds 21%, so the west zone would
       reach 60%, over its 58% cap.
     - medium
     - The 21% is the whole design's; the west zone measured 55.6% at
       placement, and the check holds it to 58%.
     - floorplan check in CI
   * - G3
     - The vote macro's west face carries 9 write-port pins against the core
       edge with only the 10 um margin.
     - medium
     - None: the macro stands 22 um above the south edge, and the routes of
       r05 and r09 reached those pins with no violation.
     - detailed route and DRC of r09
   * - G4
     - The section left 50 um of width and 8 um of height unaccounted for, and
       the next strip's write stream had no named path past the vote macro.
     - medium
     - The channel table now lists the gap west of column 0 and the room
       beside the vote macro, and every width adds up.
     - ``doc/plan.rst``, Floorplan
   * - G5
     - The next strip's read samples (3 x 24 bits) and the vectors need a
       vertical path to the output assembly, and the 6 um east zone has 19
       tracks.
     - medium
     - They cross through the gap between columns 1 and 2; global route's
       vertical overflow there is small and the detailed route is clean.
     - global and detailed route of r09
   * - G6
     - The section gave no power grid.
     - medium
     - None needed: the grid has its own section of the plan; static drop is
       measured by sign-off.
     - sign-off's ir check
   * - G7
     - Read-address pins of each macro lie on three faces, and the re-gather
       control has no region.
     - low
     - None: the addresses are registered beside the channels by placement;
       slack at the slow corner decides.
     - sign-off's slack check
   * - G8
     - ``clk`` enters at the middle of the south edge, 1.9 to 2.7 mm from the
       west zone, which adds insertion delay and OCV.
     - low
     - The base's trunk by script, balanced from the root down (runs s4,
       s5, r19), lowered the mean insertion delay at ss from 5.08 to 4.34 ns
       and holds 264 ps of skew at ss; the soft revision keeps the builder's
       tree (431 ps at ss, pending).
     - ``make skew`` and sign-off's clocks check, run r19
   * - G9
     - Utilization read 44%, 38% or 84% depending on the measure, and the
       aspect 1.84 against about 2:1.
     - low
     - The section names the measure (cells and taps over the rows) and the
       check's band; the aspect is 1.86 and the check allows 1.8 to 2.2.
     - floorplan check in CI

More weaknesses came out of the layouts themselves, after that review:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - The vote SRAM sits flush on the core's west edge, and nine of its
       port-0 pins (``csb0``, ``web0`` and ``addr0[7:1]``) are on that edge. Nets to them from the vote
       logic north of the macro either run down the 10 um between the core
       and the die edge or go round the macro: 1,424 um for a 442 um box in
       r13, and 1,431 to 1,630 um, up to 0.644 ns of slew at ss, in the trial
       with buffers beside the SRAM inputs (``runs/r14-release.rst``).
     - low
     - Open. Mirroring the macro to face its port-0 pins east would move
       every placement; the base passes sign-off as it is (r15). In the
       trials on the first soft netlist (run s3), nets from the vote unit
       to cells under the macro also ran round it through the column gap,
       up to 2.0 mm, and the soft revision's ECO puts a buffer at the far
       point of such a wire where it misses the slew limit. In r17 none did.
     - sign-off's electrical check
   * - L2
     - A macro leaf stands among its flops on one side of its macro row, and
       one of the SRAM's clock pins faces the channel on the other side. With
       the trunk, the leaf's net to that pin's buffer was routed 5,054 um
       round the column gaps and made the pin 1.76 ns later than the earliest
       leaf (run s5, trial a1).
     - medium
     - Fixed for the trunk (commit af4cf6f): such a load goes to the tap of
       its own channel. The builder's tree (soft revision) keeps one leaf for
       both pins.
     - ``make skew``, runs s5 and r19
   * - L3
     - The nets that the trunk's scripts and the balancing make are not typed
       as clock nets in the database, so the ECO's repair after balancing
       buffered a macro leaf's net: two buffers, 0.4 ns on its sinks (run s5,
       from the last trunk layout of run s4).
     - medium
     - Fixed for the trunk (commit af4cf6f): the ECO walks the tree from each
       clock port and holds its nets and cells from the repairs after
       balancing.
     - ``make skew``, runs s5 and r19

The final RTL drop's section of the specification changed the architecture,
so it was reviewed once by a review that saw only the requirements and the
specification, before its layout. Its findings, in the H rows, are open
unless the row says otherwise: the soft revision was laid out and run through sign-off
on the section as written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1
     - Two side-by-side blocks replaced with the same vector, ``Wm`` 15,
       original 200 and replacement 120. Across their shared edge lines 0
       and 3 give 140 160 180 | 180 160 140 and the edge columns 140, while
       the inside is 120: a grid of partly original pixels at the block pitch
       inside a uniformly corrected area.
     - high
     - Fixed in release 1.5: a side is softened only against a neighbour at
       another corrected vector (as refined by D1), the lower side never.
     - cases ``soften_run``, ``soften_beside``, ``soften_lower``,
       ``soften_inside`` and ``soften_other`` (run ``edges``)
   * - H2
     - The summed margin counts every pixel with a period, not only those that
       voted for the peak: a block split half and half between periods 12
       and 19, margin 40 each, gets ``Wm`` 15 and is replaced in full.
     - medium
     - Fixed in release 1.5: ``Wm`` is at most the peak's count over 4
       (see D6 for what is left).
     - case ``split_vote`` (run ``saturate``), and ``shift_0``
       (run ``boundary``)
   * - H3
     - The runner-up ignores every deep candidate, not only the multiples of
       the period, so a deep lag 17 that beats the period by 180 leaves the
       margin at 40.
     - medium
     - Fixed in release 1.5: the runner-up is taken over all candidates but
       the period and the lags near its multiples (D3).
     - cases ``deep_runner`` and ``period_12_5`` (run ``phase``), and the
       model's tests of the runner-up examples
   * - H4
     - ``VOTE_MIN`` 0 on a flat block gives peak lag 1 and a replaced block
       with original pixels.
     - medium
     - Fixed in the base by F2, which the soft revision inherits.
     - case ``vote_empty``
   * - H5
     - A replaced block with ``Wm`` 0 leaves the original pixels while
       ``out_replaced`` is 1; ``MARGIN_SHIFT`` 14 or 15 gives ``Wm`` 0
       everywhere and 11 or more never reaches full weight.
     - low
     - Fixed in release 1.5: a block with ``Wm`` 0 is not replaced, and
       ``MARGIN_SHIFT`` holds 0 to 10.
     - cases ``weight_zero``, ``shift_0`` and ``shift_15`` (run
       ``boundary``), and the ``registers`` run's read-back of ``SOFT``
   * - H6
     - The correlation's runner-up stages hold three compare-and-select
       levels each, about 14 ns by the plan's own 1.2 ns a full adder for a
       ripple compare.
     - medium
     - None needed: in release 1.5.2 (run r23) the soft revision met setup
       at ss by +0.262 ns, and no path of the runner-up stages was among the
       five worst of the ``clk`` group (all five running sums); so also in
       r21 (+0.480 ns) and r22 (+0.250 ns).
     - sign-off's slack check of the soft revision, runs r21 to r23
   * - H7
     - The running-sum path lost its slack in synthesis (0.18 to 0.006 ns)
       although the section says the drop does not touch it.
     - medium
     - As H6: the running sum is the soft revision's worst path at ss in run
       r21 (``u_corr.taps[29][0]`` to ``u_corr.lag[14].sum[11]``, +0.480 ns,
       where the base's worst is +1.213 ns elsewhere), its second worst
       in r22 (``u_corr.taps[49][0]`` to ``u_corr.lag[27].sum[10]``,
       +0.393 ns), and its worst in r23 (``u_corr.taps[33][1]`` to
       ``u_corr.lag[27].sum[10]``, +0.262 ns, the base's worst +1.188 ns at
       an input), so the drop does cost it slack through placement; the
       section's wording is open.
     - sign-off's slack check of the soft revision, runs r21 to r23
   * - H8
     - The soft size table's rows add up to 30,492 cells, not 30,482.
     - low
     - Fixed: the table was made again from the synthesis of commit 8861788,
       and its rows add up to its total, 30,687 (read again at commit 3aec5fc).
     - the table in Size and LAGS
   * - H9
     - Small inconsistencies: five stages against the table's four, the per
       line bound (16, not 17), the chroma name in the example, and a
       runner-up lag index that nothing uses.
     - low
     - Fixed in release 1.5 in the section and the RTL: the stage counts, the
       per-line bound of 16, the chroma name, and no runner-up index.
     - none yet

The drop section was changed for H1, H2, H3 and H5 in release 1.5, and the
floorplan check got each revision's own targets. Both were reviewed again,
before the soft layout of that release was run, by a review that saw only the
requirements, the specification and the H rows above. Its findings are the D
rows. D1 to D4 and D18 changed the section once more, and the RTL, the model
and the cases follow it. The others are stated or left for the picture-quality
approval, as each row says.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - One wrong block inside a correct area, the case the selection is for:
       block 5 arrives at ``vx`` 28 among blocks at 40, is corrected to 40
       and, its neighbours being unreplaced, was softened on three sides
       toward its wrong original (180, 160, 140 on line 0 with ``Wm`` 15).
     - high
     - Fixed: a side is softened where the neighbour's corrected vector
       differs from the block's own. An unreplaced neighbour's corrected
       vector is its incoming one.
     - cases ``soften_inside`` and ``soften_other`` (run ``edges``),
       ``soften_run``, ``soften_beside`` and ``weight_zero``, and the
       model's tests of the sides
   * - D2
     - ``t = h + 2v`` cannot soften the upper side alone: across the upper
       edge of a run replaced alike, all 16 columns got full weight.
     - high
     - Fixed: ``t = min(h, u)`` with ``u = 2 * cy`` where the upper side is
       softened, so the upper edge gets 4 and 12 on its first two lines.
     - case ``soften_upper`` (run ``edges``), ``soften_run``, and the
       model's tests of the section's Example
   * - D3
     - On a texture of period 12.5, lag 25 is deep and no multiple of the
       period found (12 or 13), so it became the runner-up, the margin 0,
       ``Wm`` 0, and the soft revision dropped the base's correction.
     - high
     - Fixed: the runner-up leaves out every lag within ``n`` of ``n * p``
       for ``n >= 2``.
     - case ``period_12_5`` (run ``phase``), ``deep_runner``, and the
       model's tests of the lags near a multiple
   * - D4
     - Block columns 0 and 31 (the stripe's overlaps) are almost never
       replaced, so blocks 1 and 30 were softened toward them: a two-column
       streak at every stripe boundary of a corrected area.
     - high
     - Fixed: a side facing an overlap block or the picture's edge is never
       softened.
     - case ``soften_border`` (run ``boundary``); block 0's own inner side
       is in no case
   * - D5
     - The section's pipeline table still named the least shallow sum.
     - medium
     - Fixed in the table's wording.
     - the section
   * - D6
     - ``M`` still sums the margins of pixels that voted for other lags: 48
       votes for 12 at margin 0 and 16 for 17 at margin 120 give ``Wm`` 12.
     - medium
     - None: an exact weight needs a margin sum for each of the 40 bins,
       which the 256-bit record cannot hold. ``N >> 2`` bounds it. Left for
       the picture-quality approval.
     - none
   * - D7
     - Neighbours at one vector with ``Wm`` 15 and 9 meet at a step of 35
       levels on all four lines.
     - medium
     - None in this release: a ramp between the two weights is a change of
       the blend, left for the picture-quality approval.
     - none
   * - D8
     - "Decided by the time the first line leaves" did not show when the
       flags are read.
     - medium
     - Fixed: the upper flag is formed in the selection, where the upper
       entry is read before it is rewritten, and stored with the decision.
       The output compares the next entry's vector with the block's own as
       it reads it, and keeps the result as the next block's left flag. The
       section gives the cycles (next entry written at ``16 * bx + 77``,
       read at ``16 * bx + 99``).
     - the section; soft bench
   * - D9
     - For a neighbour whose line passed unchanged, "replaced" could mean
       the decision or the output, with different pixels.
     - medium
     - Stated: the block table's corrected vector counts. Broken-line cases
       of the softening are not in the bench.
     - none
   * - D10
     - The lower border of every corrected area is hard.
     - medium
     - None: the block below is decided after the block's last line has
       left. Stated in the section, left for the picture-quality approval.
     - none
   * - D11
     - The soft west-zone cap of 61% rests on r19's own placed density
       (60.7%) and gives 0.3 points for placement noise.
     - medium
     - The cap was derived again from release 1.5's soft layout (run r21),
       which placed the zone at 62.3% and routed with no violation, and
       stays 2 points under the 65.0% of trial s1, which did not route: 63%.
       Its density and growth still come from the same layout.
     - floorplan check of the soft revision
   * - D12
     - The region fills mix a placed density with a region setting.
     - medium
     - Open: wording of the Layout subsection.
     - none
   * - D13
     - The 48% target is the requirements' estimate for 2,700 cells, not
       derived from the drop's measured size.
     - medium
     - Stated as the requirements' figure. The check holds the placement to
       its window, and the README gives the routed figure beside it.
     - floorplan check
   * - D14
     - The Floorplan section still gave the drop as 2,700 cells in the vote
       unit.
     - low
     - Open: wording.
     - none
   * - D15
     - "320 read pins" of six macros, which have 192.
     - low
     - Open: wording (the 320 are the ten macros' 32 each).
     - none
   * - D16
     - "Three changes" left out ``Wm`` 0 and the ``SOFT`` register, which
       the Streams section's copy list does not name.
     - low
     - Open: wording.
     - none
   * - D17
     - Symbols with two meanings (``v``, ``cx``, ``R``, ``p``, ``m``).
     - low
     - Partly: the upper distance is ``u`` now. The rest is open.
     - none
   * - D18
     - A missing neighbour counted as not replaced, so picture edges were
       softened.
     - low
     - Fixed with D4.
     - case ``soften_border`` (block row 0), ``soften_run`` and
       ``split_vote``
