s10: the drop's size against its goal
=====================================

The soft revision synthesizes to 29,048 cells against its own goal of
29,003. We read the drop's RTL for logic that serves nothing, proved each
removal against the RTL before it, and measured how far synthesis itself
moves the count.

Removals tried
--------------

Three changes to the drop's RTL were made on a branch of commit 4df3f6e,
each with the soft bench passing (``make soft-bench``: 99.83% of lines,
29 of 30 mutants, 20 of 20 in control, latency excess 112):

=====================================  =========  ==========  ===========================
change                                 registers  cells       proof
=====================================  =========  ==========  ===========================
``stage_half`` and ``stage_start`` of  6,676 to   29,048 to   ``rpr_regather`` equal from
``u_regather`` read from the drop's    6,669      28,920      the end of a reset; without
``stage_block_column``, which carried                         a reset the check gave no
the same bits                                                 answer
a table entry's weight of 0 standing   6,669 to   28,867      none: three attempts gave
for its replaced flag (``u_select``)   6,636                  no answer
``group_taken[0]`` of ``u_corr``, a    6,636 to   29,150      ``rpr_corr`` equal, 19 s
register that always held 1            6,635
=====================================  =========  ==========  ===========================

The module check was seen to fail once, on a ``rpr_corr`` with that
constant inverted. The last change took ``u_corr`` from 12,953 to 13,136
cells for one register fewer, so the counts move with more than the logic.
A copy of the synthesis script with a seed option (in the build folder, not
committed) gave these totals:

=====================  ========  ===================================  =======
soft RTL               seed 0    seeds 1 to 4                         mean
=====================  ========  ===================================  =======
release 1.5.1          29,048    28,741 / 29,035 / 29,344 / 28,763    28,986
first two changes      28,867    28,955 / 29,335 / 28,743 / 28,750    28,930
all three              29,150    29,426 / 28,789 / 29,262 / 28,710    29,067
=====================  ========  ===================================  =======

The goal's 45 cells lie well inside the spread of about 600 cells that the
seed alone gives on unchanged RTL.

The layout of the proved changes
--------------------------------

The two proved changes together (the first and third rows) gave 29,040
cells from synthesis, still over the goal. We ran ``make -j2 signoff
THREADS=4`` on them in a checkout of their own to see the layout. The base
was unchanged. The soft ECO's balancing did not converge: its tree rounds
left the leaves 4.415 to 4.860 ns, and both leaf rounds widened the spread
and were taken back::

    ECO tree round 3: leaves from 4.415 to 4.860 ns
    Balance: 359 delay cells, 3 drivers made smaller
    ECO round 1: clk leaves from 4.475 to 4.978 ns
    ECO round 1 taken back: clk leaves from 4.415 to 4.860 ns

That is some 445 ps against the 278 ps at which release 1.5.2's soft ECO
ended, so the run was stopped before sign-off and the changes were not
taken. A netlist change of 8 registers moves the soft placement and tree
enough to undo the balancing, which is a weakness of the ECO's balancing
on this layout rather than of the changes.

Not done
--------

* The soft layout with the proved removals was not closed, and they are
  not in the release.
* The width cuts that rest on ranges in the specification (the 16-bit
  margin sum, where 14 bits hold the largest margin) were not tried.
