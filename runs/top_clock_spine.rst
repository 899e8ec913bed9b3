Top clock spine
===============

The top was taken from placement to the GDS on the routed tile's views. Its five sites
lie along a 5.5 mm die, and the tree builder neither keeps to the strip nor makes branches
of equal wire and equal stages to given pins, so the stock tree was not tried. The spine is
built by the hook before the tree step
(``top_clock_spine.tcl``) from ``sg13g2_buf_8`` stages about 259 um apart in the clock
strip. The trunk runs east from the clock pin to the centre between the outer tiles, and
an H-tree of equal halves and quarters reaches each tile's pin over 20 stages. The top
region's branch forks off the trunk, runs back west along the strip and north to the
centre of the region's clock pins over 24 stages (four more than the tiles) because the tiles'
own trees take 1.33 ns at the slow corner and the region's tree about 0.8 ns. The tree
builder then works on the leaf nets alone (the region's tap, the two gated nets and
``hclk``). The two clock gates hang one stage ahead of the tap, since their registers
first came 0.92 ns after the rest.

::

    clock: spine of 20 stages to each tile, 24 to the top region (4 for the lead), fork at 3057.06 um
    [INFO CTS-0901]  Latency 725.7 - 805.9 ps, skew 80.2 ps, largest slew at a register 82.1 ps, wire 95304 um
    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0911] Round 1 kept: setup slack 0.137, total 0.000, hold slack 0.075, pins at or over limits 18.

A tile's mean latency behind its pin was read from its routed database and extraction in
a session of one corner each (1.33 ns slow, 0.59 ns fast, without the driving cell of its
own constraints). The top adds it to the arrival at each tile pin. The figures below are
from ``make -f flow/Makefile top-clock``, one corner a session, on placement parasitics
after the tree and on the extracted final layout.

===========================================  ==============  ==============
figure                                       slow            fast
===========================================  ==============  ==============
tile pin arrival, final                      2.555-2.559 ns  1.100-1.102 ns
tile site mean, final                        3.885-3.889 ns  1.690-1.692 ns
top region mean, final                       3.879 ns        1.679 ns
site means within, after the tree            0.116 ns        0.090 ns
site means within, final                     0.010 ns        0.013 ns
top region registers from their mean         -0.058 +0.143   -0.031 +0.068
top region insertion, most                   4.02 ns         1.75 ns
tile insertion, most (pin and 1.61 ns)       4.17 ns         --
SRAM lead, parking SRAMs                     0.144, 0.177    0.067, 0.079
SRAM lead, tilt tables                       0.235, 0.231    0.105, 0.107
===========================================  ==============  ==============

Each stage was judged before the next one ran:

=====================  ========  ========  =========  ========  ====  ===========
stage                  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC   cell area
=====================  ========  ========  =========  ========  ====  ===========
placement              0.00      0.00      -0.645     --        --    698,936 um2
clock tree             +0.14     0.00      +0.10      --        --    721,373 um2
global route           +0.12     0.00      +0.10      4         --    725,907 um2
detailed route         +0.137    0.00      +0.075     --        0     --
final, slow            +0.137    0.00      +0.146     --        0     --
final, fast            +1.832    0.00      +0.073     --        0     --
=====================  ========  ========  =========  ========  ====  ===========

Slacks up to the global route are the flow's, at both corners in one session on estimated
wires, and placement's hold is that into the SRAMs before any repair. The final rows come
from one corner a session on ``6_final.spef``.

Routing
-------

With the stock adjustments of 0.65 on Metal2 and 0.5 on Metal3 the global route left 425
tracks over the adjusted capacity, most of them in the channel on the west side of
``u_park_data``. Adjustments of 0.2 on Metal2 and Metal3 and 0.05 on Metal4, set before the
global route (``top_route.tcl``), bring it to one to six tracks on single edges, by the
repair's changes from run to run, and free tracks remain on every one of them. Neither more
congestion iterations nor a region adjustment over the channel went lower. The detailed
route finishes with no violation in 25 s.

=========================  ==============================
adjustment (Metal2-3-4)    tracks over adjusted capacity
=========================  ==============================
0.65, 0.5, 0.15            425
0.5, 0.4, 0.15             235
0.3, 0.3, 0.15             10
0.2, 0.2, 0.05             1
=========================  ==============================

Before the global route, 370 ``sg13g2_antennanp`` stand beside the tile inputs that a top
cell drives and beside the top gates that a tile drives (``top_antennas.tcl``). The
router's repair added 22 more and ``check_antennas`` finds nothing. The strict antenna deck
was not run.

Scan enable
-----------

A first pass of sign-off on the routed top found hold misses in ``shift`` from ``scan_en``
to the scan flops (-0.118 ns slow), and no port buffer on ``scan_en`` and ``scan_out``,
because the functional constraints hold them by case analysis. The hook after the tree now
frees ``scan_en`` for hold repair, takes its setup out of the flow (sign-off times it at
the shift period) and buffers those five ports.

Open points
-----------

- At the fast corner the parking SRAMs lead their read registers by 0.067 and 0.079 ns,
  under the 0.1 ns floor, while at the slow corner they lead by 0.14 to 0.18 ns. The lead
  is made of cell delay and shrinks with it, so a lead of 0.1 ns at the fast corner needs
  about 0.22 ns at the slow one.
- ``u_tile_0`` drives ``east_bw_data[63]`` into 306.5 fF and ``u_tile_2``
  ``east_bw_beam[4]`` into 303.4 fF, over the 300 fF limit. The tile's views give
  ``west_bw_data[63]`` a pin capacitance of 211 fF (32 fF on bit 62), and some of its east
  outputs carry long Metal5 runs of their own, so the straight 21 um channel wire alone sees
  393 fF. The router's repair buffers such nets in the strip, the only rows near a channel,
  which brings them down to the two left. Kept from repair, nine pins failed, at up to
  393 fF, and three slews at 2.48 ns against 2.40. Only the tile can mend this, with a
  buffer at each of those pins.
- A tile's registers spread from 1.03 to 1.61 ns behind its pin (mean 1.33 ns), wider
  than 0.15 ns from the site mean, which the top cannot change.
