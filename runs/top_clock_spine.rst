Top clock spine
===============

The top was taken from placement to the GDS on the routed tile's views, with a top
netlist of 32,641 cells synthesized from the RTL that has the averager queues' early
count steps. Its five sites lie along a 5.5 mm die, and the tree builder neither keeps to
the strip nor makes branches of equal wire and equal stages to given pins, so the stock
tree was not tried. The spine is built by the hook before the tree step
(``top_clock_spine.tcl``) from ``sg13g2_buf_8`` stages about 259 um apart in the clock
strip. The trunk runs east from the clock pin to the centre between the outer tiles, and
an H-tree of equal halves and quarters reaches each tile's pin over 20 stages. The top
region's branch forks off the trunk, runs back west along the strip and north to the
centre of the region's clock pins over 24 stages (four more than the tiles) because the
tiles' own trees take 1.33 ns at the slow corner and the region's tree about 0.8 ns. The
tree builder then works on the leaf nets alone (the region's tap, the two gated nets and
``hclk``). The two clock gates hang one stage ahead of the tap, since their registers
first came 0.92 ns after the rest.

::

    clock: spine of 20 stages to each tile, 24 to the top region (4 for the lead), fork at 3070.34 um

The tree builder then reported latencies of 725.7 to 805.9 ps, 80.2 ps of skew, at most
82.1 ps of slew at a register and 95,304 um of wire. The detailed route ended with no
violation, and the repair after it kept its second round, with 0.140 ns of setup slack,
a total negative slack of 0.000, 0.075 ns of hold slack and 40 pins at or over their limits
(excerpt in ``tools/logs/top_clock_spine.txt``).

A tile's mean latency behind its pin was read from its routed database and extraction in
a session of one corner each (1.33 ns slow, 0.59 ns fast, without the driving cell of its
own constraints). The top adds it to the arrival at each tile pin. The figures below are
from ``make -f flow/Makefile top-clock``, one corner a session, on placement parasitics
after the tree and on the extracted final layout.

===========================================  ==============  ==============
figure                                       slow            fast
===========================================  ==============  ==============
tile pin arrival, final                      2.579-2.582 ns  1.110-1.111 ns
tile site mean, final                        3.909-3.912 ns  1.700-1.701 ns
top region mean, final                       3.889 ns        1.687 ns
site means within, after the tree            0.107 ns        0.092 ns
site means within, final                     0.023 ns        0.014 ns
top region registers from their mean         -0.059 +0.124   -0.025 +0.034
top region insertion, most                   4.01 ns         1.72 ns
tile insertion, most (pin and 1.61 ns)       4.20 ns         --
SRAM lead, ``u_park_addr``                   0.126 ns        0.044 ns
SRAM lead, ``u_park_data``                   0.306 ns        0.120 ns
SRAM lead, ``u_tilt_fwd``, ``u_tilt_rev``    0.195, 0.177    0.086, 0.076
===========================================  ==============  ==============

Each stage was judged before the next one ran:

=====================  ========  ========  =========  ========  ====  ===========
stage                  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC   cell area
=====================  ========  ========  =========  ========  ====  ===========
placement              -0.50     -1.56     -0.644     --        --    700,518 um2
clock tree             +0.14     0.00      +0.10      --        --    720,634 um2
global route           +0.12     0.00      +0.10      9         --    725,470 um2
detailed route         +0.140    0.00      +0.075     --        0     --
final, slow            +0.140    0.00      +0.177     --        0     --
final, fast            +1.820    0.00      +0.082     --        0     --
=====================  ========  ========  =========  ========  ====  ===========

Slacks up to the global route are the flow's, at both corners in one session on estimated
wires, and placement's hold is that into the SRAMs before any repair. The final rows come
from one corner a session on ``6_final.spef``.

Routing
-------

With the stock adjustments of 0.65 on Metal2 and 0.5 on Metal3 the global route left 425
tracks over the adjusted capacity, most of them in the channel on the west side of
``u_park_data``. Adjustments of 0.2 on Metal2 and Metal3 and 0.05 on Metal4, set before the
global route (``top_route.tcl``), bring it to one to nine tracks on single edges, by the
repair's changes from run to run, and free tracks remain on every one of them. Neither more
congestion iterations nor a region adjustment over the channel went lower. The detailed
route finishes with no violation in 25 s.

=========================  ==============================
adjustment (Metal2-3-4)    tracks over adjusted capacity
=========================  ==============================
0.65, 0.5, 0.15            425
0.5, 0.4, 0.15             235
0.3, 0.3, 0.15             10
0.2, 0.2, 0.05             1 to 9
=========================  ==============================

Before the global route, 295 ``sg13g2_antennanp`` stand beside the tile inputs that a top
cell drives and beside the top gates that a tile drives (``top_antennas.tcl``). The
router's repair added 34 more and ``check_antennas`` finds nothing. The strict antenna deck
was not run.

Scan enable
-----------

A first pass of sign-off on the routed top found hold misses in ``shift`` from ``scan_en``
to the scan flops (-0.118 ns slow), and no port buffer on ``scan_en`` and ``scan_out``,
because the functional constraints hold them by case analysis. The hook after the tree now
frees ``scan_en`` for hold repair, takes its setup out of the flow (sign-off times it at
the shift period) and buffers those five ports. The next pass met every slack in both
modes.

Sign-off
--------

Sign-off's timing and layout checks (``--only`` slack, electrical, clocks, sdc, constrained,
exceptions, placement, macros, grid, antenna and routing) on ``6_final.def`` pass but for
the capacitance of two tile outputs (below). Power, drop, DRC and LVS were not run.

::

    FAIL  electrical   17 of 19 items passed, 284 s
    PASS  slack        48 of 48 items passed, 284 s
    PASS  clocks       16 of 16 items passed, 474 s
    figures: ... setup_slack_ns=0.078432 hold_slack_ns=0.062877 ...

It reads 0.078 ns of setup at the slow corner against the flow's 0.140, and 0.063 ns of
hold at the fast one against 0.082, on its own RC corners. Its clock figures are 3.05 ns
of latency at the slow corner, 0.158 ns of skew and 52 ps of slew.

Open points
-----------

- The SRAM leads miss their band at one corner or the other: ``u_park_data`` leads by
  0.306 ns at the slow corner, and the other three by 0.044 to 0.086 ns at the fast one.
  The lead is made of cell delay and shrinks with it, about 0.4 times from slow to fast, so
  no lead built from the tree holds 0.1 to 0.3 ns at both. A limit of 0.28 ns left
  ``u_park_data`` at 0.089 ns, since one level of the tree moves it by about 0.2 ns.
- ``u_tile_0`` and ``u_tile_1`` drive ``east_bw_data[63]`` into 311.0 and 308.7 fF, over
  the 300 fF limit. The tile's views give
  ``west_bw_data[63]`` a pin capacitance of 211 fF (32 fF on bit 62), and some of its east
  outputs carry long Metal5 runs of their own, so the straight 21 um channel wire alone sees
  393 fF. The router's repair buffers such nets in the strip, the only rows near a channel,
  which brings them down to the two left. Kept from repair, nine pins failed, at up to
  393 fF, and three slews at 2.48 ns against 2.40. Only the tile can mend this, with a
  buffer at each of those pins.
- A tile's registers spread from 1.03 to 1.61 ns behind its pin (mean 1.33 ns), wider
  than 0.15 ns from the site mean, which the top cannot change.
- Beside the repair's buffers, the strip also holds the four diodes at the tiles' clock
  pins and a few that the router's antenna repair put on the buffered bus nets.

Spine names
-----------

The first routed top gave each spine buffer's output net the buffer's own name. The
netlist that sign-off writes from the layout then held a cell and a wire of one name,
which its netlist reader refuses, so the equivalence, structure, crossings, power and
gate simulation checks could not run, and 41 spine nets were reported without
parasitics. The nets now take the suffix ``_clock``, and the top was taken again from
the clock tree to the GDS in the same settings (0 router violations, 0 antenna
violations).
