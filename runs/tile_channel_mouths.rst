Tile channel mouths
===================

Global routing of the tile fails in the channels between the SRAM pairs. Each channel is
closed to the north and south by the SRAMs, which obstruct Metal1 to Metal4, and to the east
by the core edge, so every net of its registers leaves through its west mouth on Metal3 or
Metal5. The router counts the crossings. At the worst edge, from (165.6, 561.6) to
(954.2, 655.2) um, 460 nets must cross where it counts 261 tracks at these settings, and
global routing finished with congestion (excerpt in ``tools/logs/tile_channel_mouths.txt``).

A trace of the nets across the slot 1 mouth showed 102 ``read_q`` nets of slots 0 and 2
entering it: the neighbor select and slot multiplexer, whose inputs come from all three
slots, settle in the middle channel. Slot 0 had 128 ``read_q`` nets leaving, 58
``east_bw_data`` nets from output buffers that placement put at the channel's east end near
their pins, and 34 tie nets of the SRAMs' constant pins from tie cells outside the channel.
The channels are about 38% of the free core area, so placement fills them with unrelated
logic as well.

The following were tried, each up to global routing:

======================================  =========  ============  ===========================
change                                  overflow   worst mouth   result
======================================  =========  ============  ===========================
none (tree bounded)                     11,611     460 / 261     kept the bound
east-port buffers to the logic column   9,801      414 / 261     kept
utilization 0.50, soft blockage in      5,525      460 / 248     placement density 0.96 at
the channels between the pin strips                              0.62; dropped
read cone of two levels in the strips   --         --            -0.70 ns at placement from
                                                                 the select fan-out; dropped
Metal3 and Metal5 adjustment 0.05       1,385      449 / 360     kept
======================================  =========  ============  ===========================

The last row is the flow as it stands (utilization 0.62, east-port buffers at the column,
adjustments of 0.65, 0.05, 0.15 and 0.05 on Metal2 to Metal5). It still overflows at the slot
1 mouth, so neither detailed routing, the GDS, the routed views nor a whole sign-off run was
attempted. The tile's views are written from the placed layout until it routes.

Closing the mouths needs a floorplan change: a channel that is open at its east end as well
(room east of the stack for a vertical corridor), wider channels, or the neighbor select
built per slot inside its own channel, so that 32 bits rather than 128 leave each one.
