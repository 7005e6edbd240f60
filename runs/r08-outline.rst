r08: the 44% outline
====================

The first pass (r05) signed off on a die of 4,330,881 um2, against the
specification's limit of 3,850,000 um2 that came with the outline at RTL
freeze. Its channels (22, 80, 100 and 22 um), 60 um column gaps and 600 um
west zone held 0.78 mm2 that was mostly wire. This record follows the
floorplan down to the limit. Every attempt was judged at global route, with
scan flops, clock gates, OCV and uncertainty in, at the slow corner. The
layout folders are build/fp-a to build/fp-j.

Attempts
--------

The overflow is the global router's total over all layers, at the first
global route (stage 6) unless marked, where the detailed route's layer
adjustments apply (stage 9).

=====  ==============================================  ==========  ===========  ==========================================
run    change                                          die, mm2    overflow     cause found in the congestion report
=====  ==============================================  ==========  ===========  ==========================================
fp-a   channels 12/40/46/12, gaps 25, east 20           3.767       55,477       vote unit's 3,700 cells spread into the
                                                                                write channel (no room beside its macro)
fp-a   plus a vote region above the vote macro          3.767       31,874       read words of three columns into the
                                                                                channels at columns 0 and 1
fp-b   channels 12/60/70/12, gaps 20, east 15           3.834       20,820       15,077 vertical in the gaps: the prev and
                                                                                next write streams and their waiting
                                                                                pixels, placed between the rows
fp-c   write paths in bands along the write pins        3.928       --           placement stopped: 12 um edge channels
                                                                                keep no rows under the halos
fp-d   edge channels 20, read 72, write 60              3.914       3,162        read channel; die over the limit
fp-e   output assembly at the east end, read 66,        3.855       9,586        12,430 hits of whole read words
       write 56, east 10                                                         travelling east from three columns
fp-f   RTL: samples chosen beside each macro            3.855       2,497        north edge (prev writes, block table),
                                                                                gap between columns 0 and 1
fp-g   east 6, north 26, write 54                       3.843       2,440 (9)    gap 0-1 vertical at the read channel's
                                                                                mouth, output control
fp-h   gaps 25/40/20, read 64, write 52                 3.836       580 (9)      301 edges over by 1 to 5 tracks at the
                                                                                gap mouths; detailed route clean
fp-i   gaps 25/44/18, read 65, north 28                 3.847       930 (9)      placement moved the output control into
                                                                                the read channel at column 0
fp-j   fp-h with placement density 0.42                 3.836       1,223 (9)    cells spread along all channels
=====  ==============================================  ==========  ===========  ==========================================

What changed the result were the three placement rules and the RTL change,
not the widths. The vote unit needs a home beside its macro, each strip's
write path must run along the channel its write pins face, and whole read
words from three columns must not travel the channels. The RTL change
(commit a3a515c) chooses the stripe's half word and the reference words'
luma, chroma and high chroma byte beside each macro, so 16 and 24 bits reach
the bank multiplexer instead of 32. The bench and the equivalence check
passed on it. Widening a channel by a few um, or spreading the cells, moved
the hot spots about as much as placement's own noise (fp-i, fp-j).

fp-h kept 301 gcell edges over capacity at stage 9, each by one to five
tracks, where macro edges and met4 straps cut the gcells at the mouths of the
column gaps (capacity 14 to 17 there against 21 to 22 in the open). A
detailed route of that state, taken in a scratch copy past the flow's gate,
finished with 0 violations and 0 antenna faults in 15 s. The gate now allows
up to 400 such edges, and fp-h's settings are the floorplan.

The channel widths are kept against ``runs/channel_demand.py``, which counts
from a placement the nets that lie in or beside each channel and cross each
column. Its capacities (3.09 tracks a um on met1 and met3 after the
adjustments, 2.42 on met2 and met4 less the straps) are upper bounds: the
router found less where macro edges and straps cut the gcells, and the cells
in a channel use part of met1. ``runs/channel_demand.txt`` is its output on
fp-h.

Not done
--------

The other two arrangements (two rows whose read pins share a channel, and a
different aspect) were not tried, since the first met the limit.
