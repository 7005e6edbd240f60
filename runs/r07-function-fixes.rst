r07: function fixes after the RTL freeze
========================================

Three faults of the function were fixed after the freeze (design review, F1
to F3): the output's vector store, which lost a decision when two short lines
followed each other (``double_cut``), a peak of lag 1 on an empty histogram at
``VOTE_MIN`` 0 (``vote_empty``), and the column that took both boundary counts
when ``F`` equals ``G`` (``boundary_48``, at ``LAGS`` 32). Each was shown by
its case failing on the RTL before the change. This run checks the RTL of
commit ed8fc0e at ``LAGS`` 40 against the frozen RTL of d3f3d80.

Sign-off's bench checks (``make bench``, in ``build/signoff-bench``) passed:

::

    PASS  bench        16 of 16 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 371 s
    mutants all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)

Coverage is 99.8% of lines and 99.2% of branches. The lines not reached
include the vote unit's branch for ``F = G``, which ``LAGS`` 40 never takes and
which ``make variant-bench`` runs at ``LAGS`` 32 outside sign-off. After the
vector-store fix alone the same check left one control mutant alive
(``read_done`` inverted, 19 of 20). The case ``block_cut`` was added for it,
and a Verilator build of that mutant failed it.

``make equivalence`` proved the new synthesized netlist equal to the RTL
(``EQUIVALENT (exit 0)``, registers not paired one to one, ``scan_en`` held at
0). ``make variant-bench`` passed ``boundary_48``. ``make known-misses``
reported the one listed miss, found while testing the vector store:

::

    MISS one_pixel_line: 1 mismatches (first: case cycle 8733, in_cycle 7469: out_pixel expected 84c4 got 95c2)

Synthesis (``make synth``, slow corner, flow constraints, before the scan
swap):

=============  ==============  ==============
unit           cells, d3f3d80  cells, ed8fc0e
=============  ==============  ==============
u_corr         12,483          12,007
u_line_timing  1,123           1,117
u_regather     3,619           3,914
u_regs         439             442
u_select       4,884           4,872
u_vote         3,705           3,718
total          26,400          26,217
registers      6,178           6,259
logic area     0.276 mm2       0.277 mm2
=============  ==============  ==============

The vector store grew from four to eight entries of 21 bits, which adds 81
registers and about 300 cells to the re-gather unit. The vote unit's change
costs 13 cells. The correlation array is unchanged in the RTL. Its 476 fewer
cells come from synthesis trading spare time for area, and the estimated
slack fell from +0.18 ns to +0.01 ns, with the worst path inside the array.

Not run on this RTL: the layout, the whole sign-off (gate-level simulation
included), the scan shift and the unknown-after-reset checks.
