Top with the new tile, and flat timing
======================================

The top was laid out again around the tile of run ``tile_floorplan`` (890.40 x 1,228.50
um), with the top region at 70% and 10.08 um channels between the tiles. Five layouts
decided the settings; each went to the GDS in about four minutes.

Layouts
-------

=====  ==========================================================  ==========================
try    change                                                      result
=====  ==========================================================  ==========================
1      new tile, region at 70%, 10.08 um channels                  global route: 134,717
                                                                   tracks of overflow
2      nets between tiles kept plain, no placer buffers            setup -4.20 ns at
                                                                   placement on tile to tile
3      tiles placed in the order of their names                    global route: 1,429
4      end channel 20.16 um, tilt channel 83.16 um                 routed, 0 violations
5      the top region's clock two, then one stage earlier; hold    flat timing 33 of 33
       margin 0.12 ns on extracted wires
=====  ==========================================================  ==========================

In the first try 1,639 buffers of the placer's and the repairs' trees stood in the clock
strip under the tiles, and 911 nets crossed it: ``u_tile_3`` stood at the west end and
``u_tile_2`` at the east one, because the script sorted the tiles' database handles rather
than their names, and the placer had buffered the nets between them far from the row-free
channels. With the order fixed, the nets between tiles kept from every repair and the
placer adding no buffers, 316 nets had to cross the channel of the motor pins between the
tilt tables where the router counted 253 tracks, and the 77 ties of the last tile's open
inputs crowded a 10.08 um end channel to 339%. Try 4 routed with 57 tracks of global
overflow and no violation after detailed routing.

Flat timing
-----------

``make flat-timing`` on each of the last layouts (both levels' final netlists, each tile's
parasitics by instance path, at sign-off's capacitance scaling):

===============================  ==================  ===============  ===============  ===============
row                              limit               four stages      two stages       one stage,
                                                                                       hold margin
===============================  ==================  ===============  ===============  ===============
setup, worst path                >= 0                +0.497           +0.414           +0.326
hold, worst path                 >= 0                -0.097 (fast)    -0.002 (fast)    +0.067 (fast)
site means window                0.2 ns              0.357 / 0.229    0.180 / 0.154    0.078 / 0.117
top registers from their mean    0.15 ns             0.176 (32 over)  0.127            0.112
tile registers from their mean   0.15 ns             0.103            0.103            0.103
SRAM leads, top                  0 to 0.3 ns         0.345 (1 out)    0.300            0.277
skew between any two sinks       0.8 ns              0.704            0.478            0.350
insertion                        5.1 ns              4.106            3.882            3.758
rows passed                      33                  29               32               33
===============================  ==================  ===============  ===============  ===============

(Pairs of figures are the slow and the fast corner.) The top region's branch of the clock
spine carried four extra stages for the tiles' own trees, sized for the first tile, whose
tree took longer behind its pin. With this tile the top region's registers came 0.36 ns
after the tiles'. Each stage is about 0.17 ns at the slow corner and 0.07 ns at the fast
one; with one stage the top region is 0.07 ns behind the tiles at the slow corner and
0.12 ns at the fast. The top's port budgets count from the mean arrival of all the block's
registers, which flat timing reads about 0.1 ns before the top region's own at the fast
corner, so the top's inputs lost that much hold against the top's own timing
(``scan_in[6]`` to a scan flop, -0.021 ns); the top's repair on extracted wires now keeps
0.12 ns of hold in hand.

Every path between two sites passes at both corners in both modes, with the station hold
allowance split between sender and receiver (doc/budgets.rst): between neighbouring tiles
setup +0.735 ns and hold +1.090 ns at worst, from the top to ``u_tile_0`` hold +0.727 ns.
The tiles' SRAM leads are 0.121 to 0.149 ns at the slow corner and 0.050 to 0.070 ns at the
fast one.

On the last layout the scan shift of all eight chains of the routed top (48,296 bits) and of
the routed tile's four (5,191 bits) passed, the routed top's netlist was proved equal to
the RTL through its synthesized netlist, and the four-state reset check passed.
