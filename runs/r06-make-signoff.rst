r06: make signoff from a clean checkout
=======================================

Stage reached: the whole sign-off and the project's own checks, by ``make
signoff THREADS=8`` in a fresh clone of commit cfb00b0, whose build folder
held only what CI had made (synthesis and placement). It rebuilt the layout to
GDS and ran sign-off and then scan-shift and its fault, reset-x and its fault,
floorplan-check, skew and known-misses. It took 31 minutes, 23 of them
sign-off's DRC and LVS.

Verdict: ``SIGNOFF PASS rpr: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, the record check now comparing with ``runs/signoff.csv``.
Every figure equals r05's (setup +0.493 ns at ss, hold +0.023 ns at ff, skew
286 ps, power 194.6 mW, IR drop 0.60%, 0 DRC markers), so the flow repeats
exactly at a fixed thread count. The own checks passed; known-misses printed::

    MISS double_cut: 3 mismatches (first: case cycle 8737, in_cycle 7473: out_vector expected 00014 got feffb)

Open after this run: utilization (27.2% placed, 29.7% final, against 44%)
and the double-cut miss, both in ``signoff/pending``.
