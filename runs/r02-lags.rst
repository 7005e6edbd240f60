r02: cell count against LAGS
============================

Synthesis of the whole design at the slow corner with the flow constraints,
before the scan swap, at four values of ``LAGS`` (``make synth LAGS=N
SYNTH_DIR=build/synth-lagsN``), on the RTL of commit e32ab70.

=====  ======  ==========  =========  ===========  ========  ==========  =====================
LAGS   cells   registers   rpr_corr   rpr_select   rpr_vote  logic, mm2  estimated slack, ns
=====  ======  ==========  =========  ===========  ========  ==========  =====================
28     21,765  5,501       8,709      4,867        2,838     0.236       +0.03
32     22,854  5,697       --         --           3,001     0.247       +0.04
36     24,411  5,950       10,881     4,841        3,404     0.261       +0.04
40     26,400  6,178       12,483     4,884        3,705     0.276       +0.18
=====  ======  ==========  =========  ===========  ========  ==========  =====================

The plan asked for the value within 28 to 40 that comes nearest 33,000
cells. Every value falls short, so ``LAGS`` is 40 (commit 2898b83), at 26,400
cells, 20% under the plan. Each lag costs about 390 cells; the plan's 450 a
lag and its 6,500 cells of re-gather logic (3,600 measured) were high. The
estimated slack is the synthesis tool's own, with wires estimated; it trades
spare time for area, so all four sit near zero.

Not measured here: the count after the scan swap and layout repair (see the
later runs).
