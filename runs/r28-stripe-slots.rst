r28: stripe slots and a third table bank
========================================

Run r28 laid out both revisions of the RTL that keeps every line within
``P`` of its predicted time (commits bb227d9 and 09adc5b), in the working
checkout at 4 threads, with the scripts and settings of commit 247ba4a.
The base is signed off; the soft revision did not route.

Cause and mend
--------------

With six stripe slots and a block table bank per block-row parity, lines
that each moved by less than ``P`` could still be lost or kept from their
replacement:

* six lines 111 cycles early at ``T`` 256 start within ``D - 7`` cycles,
  so the seventh found its slot's line still waiting and was lost,
* a block row's first line waited for the line of the next slot, the last
  line of the block row two above, whose bank it starts afresh, so five
  lines 83 cycles early lost the next row's first line,
* a row's references were kept out while any line of the slots beside it
  waited or was output, whether it could be replaced or not, so block rows
  at their times after three or five early lines were not replaced.

The slots now go by ``LINE_LENGTH`` (8 up to 384 pixels, 7 up to 432, 6
above), since each stream's three macros hold 3,072 pixels; a slot can run
from one macro into the next. A line is stored where neither its own
slot's line nor the next slot's still waits, so no more than seven lines
wait and the output queue and decision store keep eight entries. A row's
references are written where a line of rows ``n - 2`` to ``n + 1`` can still
be replaced, and kept out only while a line of the slots around its own is
output with replacement and can still be replaced. The block table has a
bank per block row modulo 3. The specification's Broken lines gives the
rules and why lines within ``P`` never meet them.

The five new cases (``early_run``, ``early_five``, ``early_five_144``,
``early_lines_176``, ``early_run_400``) failed on the RTL of e5ee96a in both
revisions with 385, 192, 256 (144 soft), 144 and 160 mismatches and
``OVERRUN`` set, and pass on this RTL. A search of the rules (outside the
tree, and the model's property test in the tree) over every line length at
the shortest periods, with runs of lines up to 111 cycles early or late,
found no lost line and no row kept from a line that can use it.

Synthesis
---------

===============  ==========  ===========  =====================================
unit             e5ee96a     this RTL     why
===============  ==========  ===========  =====================================
``rpr_select``   7,832       10,219       the table's third bank and its reads
``rpr_regather`` 3,872       4,463        slot bases, queue rows, eight slots
``rpr_line_timing`` 1,302    1,371        slot count, row cleanliness, checks
total            29,640      32,653       8,288 registers (base)
===============  ==========  ===========  =====================================

Two first versions were not kept. Row tags on the reference slots (so that
a slot kept out could still serve its old row) put 96 flops and four 12-bit
compares on the launch path: the base's global route left 4,162 gcell edges
over (old RTL: 1,766), most in the write channel under column 1, with the
launch's ``line_ok`` at -1.47 ns. A slot's flag now clears when its next
row's window opens, as before, and a waiting line that loses its row passes
unchanged and sets ``OVERRUN``. The upper neighbour's bank computed from the
row count left -2.34 ns on ``pair_up_x``; the bank now rides with the waiting
vector.

Floorplan and base layout
-------------------------

The selector's cells grew from 89,000 to 144,000 um2, and at 58% its
region needed the west zone up to 1,531 um (the zone ends at 1,402). At 66%
the three regions fit. Global route left 2,737 edges over before the tree
and 1,777 after repair (+0.569 ns), detailed routing 0 violations, and the
ECO ended at -0.093 ns of functional setup by the flow's own timing, with no
pin over its 0.45 ns slew limit. The floorplan check's figures follow this
run: 58.4% of the final layout, 50.2% at placement, west zone placed at
71.8% (cap 72%). A rebuild from the floorplan with the scripts of commit
5f1289f gave the same final DEF (sha256 cdc67b0f...).

Base sign-off
-------------

``signoff run signoff/rpr.toml -j 6 --out build/signoff-base --record`` on
that layout ended ``SIGNOFF PASS rpr: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``::

    figures: synth_cells=32643 cell_area_um2=5.6701e+05 power_mw=194.51
    setup_slack_ns=0.1235 hold_slack_ns=0.086184 latency_spread_cycles=0
    electrical slew/func/ss_100C_1v60 | 0 pins over; worst
        u_regather.u_stripe_ram1.u_macro/addr0[4] 0.4107 ns (at most 0.5)
    clocks port_skew/func/ss_100C_1v60/clk | 0.13295 ns (at most 0.5)
    mutants all | 28 of 30 caught (3 others proved equivalent)
    mutants control | 16 of 20 caught (0 others proved equivalent)

Setup is +3.195 ns at tt and +4.070 ns at ff, hold +0.190 ns at tt and
+0.456 ns at ss, scan shift +17.233 ns at ss; IR drop 0.53% (9.59 mV);
coverage 99.48% of lines and 99.11% of branches. Sign-off's clock skew is
515 ps at ss, with a mean latency of 4.458 ns.

Besides the survivors of earlier runs (``take_newer``, ``newer_tag[3]``,
``newer_active``, ``vector_row_stored``), two new mutants survived: the
pixel stage's slot base loaded every cycle instead of at each line's start
(``launch_delay[4]`` stuck at 1, which only lines launched within five
cycles of each other would show), and the vector gate of block 22 in table
bank 2 with its ``vector_valid`` inverted (the bench's runs reach that
entry with nothing that reads it afterwards). No case was added for them
in this run.

Own checks of the base (each ``make`` target at 3 threads): scan shift
through all 8 chains and its planted fault, the reset checks and their
fault, the floorplan check, the known misses, the bench at ``LAGS`` 32 and
the reset probes pass. ``make skew`` fails: 490 / 316 / 203 ps at ss / tt /
ff against the plan's 300. The ECO's leaf rounds were taken back, each
having widened the spread; the late leaves are the table's clock gates in
the selector region at 66%.

Soft trials
-----------

The soft revision's west zone holds some 338,000 um2 of cells, 73% of the
zone, against 70% placed in r27. Each trial ran the soft layout from the
base's floorplan, outside the tree where the settings differ:

==========================  ===================================  ==========================
regions vote / corr / sel.  change                               result
==========================  ===================================  ==========================
73 / 73 / 73%               none                                 stage 9: 3,781 edges over,
                                                                 -0.825 ns (the correlation
                                                                 array's sums)
72 / 66 / 78%               less in the array                    tree buffers found no room
72 / 69 / 75%               the same                             tree buffers found no room
74 / 70 / 73%               the same                             10,385 edges over
73 / 73 / 73%               detailed routing up to 4,500 over    stopped: -0.825 ns
72 / 66 / 70%               decisions in parity banks (RTL       -0.722 ns at global route,
                            6f2d8dc), selector 12,400 um2 less   +0.580 after repair, 4,671
                                                                 edges over
72 / 66 / 70%               the same, routing up to 5,000 over   0 router violations; the
                                                                 ECO found 419 slew misses
                                                                 and its splitting step
                                                                 stopped with an error on a
                                                                 net that feeds a clock gate
==========================  ===================================  ==========================

The crowded places were the north channel over column 0, where the
register bank, the previous strip's write path and the configuration
copies meet, and the write channel under column 1. The base with the
parity banks (trial b2) ended with 38 pins over the slew limit (hold buffers
that the ECO's hold repair strung on the selector's scan paths) and a
recovery miss of -0.262 ns, so commit 5f1289f took that RTL back.

Not done: the soft revision's sign-off, own checks and hand-off, and a
release. The soft layout needs about 20,000 um2 less in its west zone, or
room outside it for part of the selector.
