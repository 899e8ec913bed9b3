Tile clock tree skew
====================

The first clock tree of the tile, built with a cluster size of 8 and no other limit, came out
with 0.8 ns of skew. The tree builder spends skew on timing unless it is bounded, and the
specification allows a site's registers only 0.15 ns from the site's mean arrival. The tree
is now built with ``-max_skew 0.2`` (``CTS_MAX_SKEW``), repeated with the cluster size in
``CTS_ARGS``, since that variable replaces the others.

The tree builder reported latencies of 897.7 to 1,696.6 ps, 798.9 ps of skew and at most
100.6 ps of slew at a register for the unbounded tree, and 1,166.7 to 1,330.5 ps, 163.9 ps
of skew and at most 84.1 ps of slew for the bounded one (excerpt in
``tools/logs/tile_clock_skew.txt``).

=============================  ===========  ==========
figure (after timing repair)   unbounded    bounded
=============================  ===========  ==========
skew                           0.799 ns     0.164 ns
latency                        0.90-1.70    1.17-1.33
worst setup slack              -0.06 ns     -0.02 ns
worst hold slack               +0.07 ns     +0.08 ns
hold buffers                   about 1,250  about 1,360
=============================  ===========  ==========

Slacks are those of the repair after the tree, on placement parasitics, at both corners in
one session. The worst setup path in both runs is a station input (``east_vr_data``, then
``west_bw_data``) whose 0.75 ns hold delay at the fast corner costs about twice that at the
slow corner. Whether the SRAM clocks arrive 0.1 to 0.3 ns ahead of their read-data
registers was not measured, because the tile did not route.
