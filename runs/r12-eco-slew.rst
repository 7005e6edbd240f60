r12: slew after the ECO
=======================

r10's sign-off failed electrical on nets that the ECO's last routing took
round the crowded channels. This record follows the layouts that answered
it, each judged by ``signoff run --only electrical,clocks,slack`` on a copy
of the routed base.

=====================================================  ==========  ===========================
layout                                                 setup, ss   electrical at ss
=====================================================  ==========  ===========================
two rounds of repair on the extracted wires at the     passes      82 pins: the ``out_*``
end of the ECO, leaves of at most 4 shrunk                         ports, up to 1.12 ns
``out_*`` pins moved to face the read channel          -1.1 ns at  not run
                                                       global
                                                       route
``buf_8`` output buffers from placement                passes      21 pins, up to 3.84 ns, on
                                                                   buffers in the 20 um gap
the same with four rounds of repair                    --          15 misses in the flow
gap between columns 1 and 2 widened to 29 um           -0.98 ns    not run
                                                       at global
                                                       route
rows cut 10 um from the macros, none in that gap       -2.30 ns    not run
                                                       at global
                                                       route
placement as at first, output buffers made ``buf_8``   passes      2 pins, 0.541 and 0.538 ns
in place at the end of the ECO
the same, repair held to 0.45 ns in the ECO            passes      4 pins, up to 0.910 ns
=====================================================  ==========  ===========================

Each change to the placement moved the crowded spots and with them the nets
that the router took round them, by about as much as it mended: at this
outline the channels and gaps have little room left, and one net going round
them is enough to miss the slew limit. The changes that stayed in are the
ones that left the placement as it was: the repair rounds at the end of the
ECO, the output buffers made strong in place, and the smaller leaves that may
be shrunk. The last row is the flow of the release run (r13), whose
electrical check fails on the same four pins.
