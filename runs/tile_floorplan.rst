Tile floorplan without the logic column
=======================================

The first tile was 1,014.72 x 1,039.50 um, with a 150 um logic column west of the SRAM
stack and a 60 um corridor east of it, and the block's die came out 5.13 times as long as
tall. The tile's area is fixed by its utilization, so the die's aspect follows the tile's
width, and the column had to go: these runs stand the stack between two routing corridors
and put all logic that is not the channels' own into a southern part (doc/floorplan.rst,
section Tile). Runs t1 to t10 went to placement, the tree and global route in
``build/try``; t9 went on to the GDS and was judged by the sign-off command's slack,
electrical, clocks, placement and goals checks. Figures of placement are the number of
nets that cross the foot of the stack and the two gaps between pairs, counted from pin
positions.

Free placement
--------------

With 28.8 um corridors and the placer free to use the channels' rows (t1), global routing
ended with 10,545 tracks of overflow. The router warned that 338 nets must cross the edge of
the area from (0.0, 0.0) to (852.0, 511.2) um, where it counts 182 tracks at these settings,
so the route could not finish (excerpt in ``tools/logs/tile_floorplan.txt``).

Keeping the neighbor select's bytes as nets of their own (t2) left the cuts at 314, 347 and
331 nets: the placer had put 92,000 um2 of general logic into the channels' rows, and that
logic talks across the SRAMs' walls. Wider corridors of 48.96 um (t3) let it put more there
and doubled the overflow (20,616; 947 nets across 554 tracks). The channels therefore had to
be kept for their own logic.

Fenced channels
---------------

From t4 on a channel holds only the pin strips, the select band and two spare rows, which
are blocked through global placement. The cuts then showed who crosses:

=====  ===================================================  ===================  ==========
run    change                                               cut after placement  overflow
=====  ===================================================  ===================  ==========
t4     fenced channels, 33.6 um corridors                   745, 515, 281        33,705
t4b    gates whose loads all lie in one channel move there  437, 303, 179        --
t5     one buffer a channel for shared nets, placement      313, 307, 291        --
       not timing driven (WNS -4.47 ns at placement)
t6     timing driven again, the placer's buffers removed    429, 298, 179        --
t7     the placer adds no buffers at all                    259, 282, 244        --
t8     the select band ends at the kept bytes               223, 222, 213        13,834
t9     48.0 um corridors, write data in slot 2's strip,     225, 218, 174        31
       repairs rebuild no logic
t10    as t9 with 40.8 um corridors                         --                   795
=====  ===================================================  ===================  ==========

The placer's own buffer trees (t4, t6) and the repairs' rebuilt logic (t8, where the cut at
the foot grew from 223 to 570 nets during the tree's repair) were the largest sources: both
ignore the walls and fan one net out into a leaf for every load. The select band of t7
still held the AND gates of the slot choice, which doubled each slot's outputs. In t8 the
64 write data registers stood in the southern part, and the hold delay of the SRAMs' data
pins was built there as six branches a bit.

Result
------

t9 kept its cut through the tree (225, 216 and 170 nets) and routed with 31 tracks of
overflow on Metal2 at the west corridor's foot, and with no violation after detailed
routing. The repair after routing, which extracts as sign-off does (runs/rc_correlation.rst),
read -0.044 ns of setup on one end and met it in one round. Sign-off's checks on the GDS:

::

    PASS  placement    3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks
    PASS  goals        2 of 2 items passed
    figures: die_area_um2=1.0939e+06 cell_area_um2=3.1525e+05 setup_slack_ns=0.088039 hold_slack_ns=0.078483

The tile is 890.40 x 1,228.50 um, its routed cells take 61.1% of the core outside the SRAMs,
and the die is inside the specification's 1,065,000 to 1,100,000 um2. Narrower corridors of
40.8 um (t10) overflowed by 795 tracks, so 48.0 um stays. The whole sign-off run of this
layout is recorded with the block's runs.

The placer runs with its default seed. The earlier tile kept a second draw
(``-random_seed 2``) because it left half the overflow at the channels' mouths; with the
channels fenced for their own logic no overflow remains there, and the last 31 tracks lie
at the west corridor's foot. The tree's leaves now span at most 60 um and aim at 150 ps of
clock slew (sign-off reads 68 ps at the typical corner, where the previous tile had 228 ps),
registers and the tree's cells are held in place through the legalization after the
tree's repair, and the port buffers are kept from every repair.

Not done: DRC, LVS and the rest of sign-off were not run on t9 itself; the same layout is
rebuilt by ``make layout`` and judged there.
