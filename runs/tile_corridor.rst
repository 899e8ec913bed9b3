Tile corridor
=============

The SRAMs obstruct Metal1 to Metal4, so no upright wire crosses the stack, and with the stack
flush against the east core edge the logic column was the only way between the channels and
the southern part. Each channel's wires left through its west mouth (449 nets across 360
tracks at slot 1). The placer does not see that detour: it puts tightly joined logic on both
sides of an SRAM, 120 um apart as it reckons, and the router then takes the wires round the
stack.

The tile now has a corridor of 60.48 um east of the stack with no rows, so every channel
opens at both ends. Each slot's neighbor select (the 160 or so cells that only its own read
registers feed) keeps to a band in the middle of its channel, and the tie cells of each
SRAM's constant pins join its pin strip. The input buffers of east pins stand at the east
end of the nearest channel and a lone feedthrough buffer at its input port, so that no long
Metal5 run ends on a gate. A pass of routed repair follows the detailed route. The floorplan
arithmetic is in :doc:`../doc/floorplan`.

Each change was judged at global route:

=============================================  =========  =======================================
change                                         overflow   result
=============================================  =========  =======================================
none (the last row of tile_channel_mouths)     1,385      449 nets over 360 tracks at a mouth
select bands, ties, SRAM clock lead, no        728        402 nets over 346 tracks at slot 0
corridor
corridor 30.24 um under a placement blockage   3,883      corridor full, upright on Metal2
corridor 60.48 um under a placement blockage   955        Metal2 at the corridor's foot
the same, Metal2 adjustment 0.5 or 0.4         379, 227   Metal2 at the corridor's east side
rows cut in the corridor, Metal2 0.65          0          station hold left unrepaired (-0.69 ns)
hold bought first where the repair stops       660, 325   logic column, placer draws 1 and 2
draw 2, Metal2 0.4                             3          kept; 9 antenna misses on east inputs
east input buffers at the channel ends,        197        kept; cleared by the rerouting after
routed repair                                             repair
the same, no buffer removed by any repair      2,085      726 nets over 682 tracks at slot 1
input port buffers fixed, east ones            543        station hold at -0.49 ns after routing
``sg13g2_buf_8``
routed repair to a setup margin of 0.3 ns      197        final setup -0.57 ns against +0.01
=============================================  =========  =======================================

The last 227 of the blocked corridor lay along the TopMetal1 strap near its east side,
whose grid vias drop to the Metal1 rail of every row there: rows under a placement blockage
still carry rails. Cutting the rows removed rails and vias, and the overflow with them. In
the run with hold unrepaired the repair had stopped short at the station inputs rather than
spend setup, and the missing delay cells had flattered the overflow. The clock tree hook
now buys hold first in that case and wins setup back after.

::

    clock: clkbuf_leaf_4_clk leads its read registers by 0.348 ns, from 0.135

The detailed route then ended with no violation and the antenna check found 0 nets in
violation (excerpt in ``tools/logs/tile_corridor.txt``).

The SRAMs' leaf buffers serve only SRAMs, and the hook hangs such a buffer one level higher
in the tree where its SRAMs lead their read registers by less than 0.15 ns, up to 0.35 ns.
Here one pair moved, and the three pairs lead by 0.15, 0.16 and 0.35 ns. This saves less
hold delay than expected. Of 1,055 delay cells only 144 serve SRAM inputs (164 before); the
rest carry the 0.75 ns that the budgets put on the station inputs.

==========================  ====================  ====================
figure                      before                after
==========================  ====================  ====================
die                         954.24 x 1,092.42     1,014.72 x 1,039.50
utilization (placed)        0.616                 0.602
setup after the tree        -0.025 ns             -0.10 ns
hold after the tree         +0.08 ns              +0.10 ns
global route overflow       1,385                 0 (197 first pass)
setup at global route       --                    -0.105 ns
detailed route              not run               0 violations
antennas                    --                    0
final setup, slow corner    --                    +0.01 ns, TNS 0
final hold, fast corner     --                    +0.02 ns
sign-off setup and hold     --                    -0.48 ns, -0.075 ns
cell area after the tree    309,141 um2           307,915 um2
==========================  ====================  ====================

The kept run is the ninth row. Sign-off times the slow corner with 1.12 times the
extracted capacitance and the fast one with 0.88, which the flow's single extraction does
not, so its slacks stand below the flow's (section Sign-off). The three rows after the kept
one tried to close that gap or to keep the port buffers, and were dropped.

The corridor holds no rows, so the rows of the rest of the core are fuller than the 62%
target says (about 68%), and the logic column is the most crowded part now. The tile is
60.48 um wider and 52.92 um shorter, which makes the die of the top longer against its height.

Sign-off
--------

A whole sign-off run on this layout passed placement, macros, grid, routing, antenna, DRC,
LVS, equivalence, the RTL match, structure, crossings, corners, parasitics, power, IR drop,
the bench, its coverage and the mutants (the DRC deck took 17 minutes). The bench needed
the smaller SRAM under ``[[macro]]``, since it runs the whole top, and the design description
then lists that macro too (the check of the description passed alone after the run). These
fail:

==========  ===============================================  ==================================
check       figure                                           cause
==========  ===============================================  ==================================
slack       setup -0.48 ns at the slow corner, 169 ends,     sign-off's RC corners; the flow's
            worst ``fill_q`` to ``window_q``; hold -0.075    extraction is nominal and read
            ns at the fast corner, 117 station inputs;       +0.01 and +0.02 ns
            removal -0.033 ns on ``east_ctl_rst_n``
clocks      clock-pin slew 242 ps at typical against 150,    leaves that serve registers of two
            29 pins                                          channels, wired round the stack
electrical  three east inputs without a port buffer          taken out by repair after the tree
gatesim     the assertion at vsc_sweep_averager.sv:365       the top's averager under the
            fails from the all-ones start                    bench, on both tile netlists
record      no row for the tile in runs/signoff.csv          no run with ``--record`` yet
==========  ===============================================  ==================================
