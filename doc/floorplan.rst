Floorplan
=========

The die is a row: the top region at the west end, full height, then the four tiles
``u_tile_0`` to ``u_tile_3`` from west to east, each behind a plain channel, and a clock
strip along the south edge under the tiles. Both outlines follow the synthesized netlist:
the flow's floorplan step computes them from the cell area and the macros, prints the
arithmetic (lines starting ``outline:`` in the floorplan log) and the floorplan check
(``flow/scripts/check_floorplan.py``) holds the placed layout to the rules below. The
figures in this page are those of a tile netlist of 11,900 cells and a top netlist of
29,200 cells.

Utilization is the placed standard-cell area over the core area less the SRAMs. Flops are
counted at the size of the scan flop (``sg13g2_sdfrbp_1``, 68.95 um2) that replaces them
after the floorplan, and a further 10% is allowed for the port and repair buffers and tie
cells that placement adds. The target is 62% at both levels, and the tile must land
between 60% and 64%.

Tile
----

The six ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um) stand under the north
edge as three pairs, slot 0 at the top. In each pair the odd SRAM is on top in R0 with its
pins on its south edge, and the even SRAM is below it mirrored (MX), so that both face their
pins across a 75.6 um channel. The channel holds the slot's read registers, neighbor select
and input hold delay. The pairs stand back to back with a 7.56 um gap that holds no rows.

The SRAMs obstruct Metal1 to Metal4, so no upright wire crosses the stack. A logic column of
150.24 um runs along the west edge beside the stack and holds the stations and the write
path. A corridor of 60.48 um east of the stack holds no rows and carries wires only, so that
every channel opens at both ends and the channels reach the southern part on both sides of
the stack. The southern part under the stack spans the full width and holds the lanes, the
latency equalizer and the result packer, with ``clk`` in the middle of the south edge.

=====================================  =============================================  ==========
item                                   arithmetic                                     um
=====================================  =============================================  ==========
core width                             150.24 + 9.6 + 784.48 + 60.48, up to whole     1,005.12
                                       sites
stack height                           6 x 118.78 + 3 x 75.6 + 2 x 7.56               954.60
cell area with scan flops                                                             260,800 um2
placed cell area                       260,800 x 1.10                                 286,880 um2
SRAM area                              6 x 784.48 x 118.78                            559,083 um2
core height by area                    (286,880 / 0.62 + 559,083) / 1,005.12          1,016.59
core height by the stack               954.60 + 75.6                                  1,030.20
core height                            the larger, up to whole rows of 3.78           1,031.94
southern part                          1,031.94 - 954.60                              77.34
utilization                            286,880 / (1,005.12 x 1,031.94 - 559,083)      60.0%
die                                    core + 4.8 each side, + 3.78 top and bottom    1,014.72 x 1,039.50
=====================================  =============================================  ==========

The tile's width is fixed by the SRAM, the logic column and the corridor. At this netlist
the southern part's minimum of 75.6 um sets the height, and the utilization lies at the
lower end of its band. A larger netlist makes the southern part taller.

The clock tree, the hold delay cells of the station inputs and the repairs add 5 points by
the end of the flow. On the routed tile of run ``tile_late_derate``, ``check_floorplan.py``
(fill cells left out) measures 312,256 um2 of cells, 65.3% of the free core area, above the
band. At 62% on that area the free core would need 503,640 um2, 25,500 um2 more, which is
seven more rows (26.46 um) at the same width: a die of 1,014.72 x 1,065.96 um, and a top die
about 1,100 um tall. The outline was left as it is for this pass (``tile_utilization`` in
``signoff/pending``).

Keep-outs and placement
~~~~~~~~~~~~~~~~~~~~~~~

Rows are cut 9.6 um beside and 3.78 um above and below every SRAM, which also empties the
gap between pairs, and they end at the corridor's west edge beside the stack. The registers
whose pins join an SRAM's pins directly are kept to a strip along that SRAM's pin edge, so
that read data is registered at the pins. The tie cells of the SRAM's constant pins join the
strip. A strip is as deep as its registers need at 50% fill, past the halo's rows (18.9 to
30.2 um here), and the placer keeps other cells out of it.

Each slot's neighbor select is the logic that only that slot's read registers feed (about
160 cells a slot). It is kept to a band in the middle of the slot's channel, as deep as it
needs at 50% fill, so that 32 selected bits rather than 128 read bits leave the channel.
The rest of the channel takes other logic and, once hold is repaired, the inputs' delay
cells.

The east pins are reached along Metal5 over the stack. The buffers of the east outputs
stand at the logic column's east side on their pins' tracks. Those of the east inputs stand
at the east end of the nearest channel, so that no Metal5 run across the stack ends on a
gate (antenna rule), and they drive the run to the stations.

Power grid
~~~~~~~~~~

The cells' Metal1 rails join TopMetal1 straps (2.2 um, 75.6 um pitch, from 13.6 um), which
are the tile's supply pins. Over each SRAM, Metal5 straps of 2.0 um run east to west in
VDD and VSS pairs 4.0 um apart (centre to centre), one pair every 28 um from 8 um above the
SRAM's south edge. They cross the SRAM's upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and
``VSS!`` and reach TopMetal1 above. In either orientation a pair lands on the short
``VDD!`` pins near the pin edge and the others on ``VDDARRAY!``. The bus tracks lie
between these pairs (:doc:`bus_plan`, section Tracks). Signals route on Metal2 to Metal5.

Top
---

The top is as tall as the clock strip and a tile. Its top region is as wide as its logic
needs at the utilization target, or as its macros need, whichever is more.

=====================================  =============================================  ==========
item                                   arithmetic                                     um
=====================================  =============================================  ==========
core height                            clock strip 26.46 + tile 1,039.50              1,065.96
cell area with scan flops                                                             595,912 um2
placed cell area                       595,912 x 1.10                                 655,504 um2
SRAM area                              93,181 + 3 x 416.64 x 118.78                   241,646 um2
top region width by area               (655,504 / 0.62 + 241,646) / 1,065.96          1,218.53
top region width by macros             118.78 + 40.32 + 416.64 + 45.12                620.86
top region width                       the larger, up to whole sites                  1,218.72
die width                              4.8 + 1,218.72 + 4 x (20.16 + 1,014.72)        5,388.00
                                       + 20.16 + 4.8
die height                             3.78 + 1,065.96 + 3.78                         1,073.52
=====================================  =============================================  ==========

The die should be about three times as long as it is tall, and the check allows 2.5 to 4.
At these sizes it is 5.0: the top region grows with the top's cells, the die's height
shrinks with the tile's, and the tile's corridor adds 60.48 um to each tile, so a tile
netlist this small against a top this large breaks the target. The tiles are placed in R0 from
the tiles' own abstract (LEF and one Liberty view per corner), flush with the north core
edge and standing on the clock strip. The channels are 20.16 um wide, hold no rows and
carry only the straight bus wires between facing pins. One more channel east of
``u_tile_3`` keeps rows for the tie cells of its open east inputs. The tiles' LEF obstructs
Metal1 to TopMetal1 over their whole area, so no top signal crosses a tile.

The clock strip is 26.46 um (7 rows) tall and is blocked through placement. A hook before
clock tree synthesis lifts the blockage, so the strip takes the tree's spine and buffers.

Top region
~~~~~~~~~~

======================  ============================================================
item                    place
======================  ============================================================
``u_park_data``         turned and mirrored (MXR90) under the north edge, 45.12 um short
                        of the region's east edge, pins facing west
``u_park_addr``         MX, 40.32 um west of ``u_park_data``, 120.96 um below the north
                        edge, pins facing north to the averager
``vs_`` pins            north edge, from the region's west end to 20.16 um short of
                        ``u_park_data``
``beam_`` pins          west edge, in the 90.72 um band below ``u_park_addr``'s row
``u_tilt_rev``          R0 on the west edge under the beam band, pins facing south
``u_tilt_fwd``          MX on the west edge, 60.48 um below ``u_tilt_rev``, pins facing
                        north
``motor_`` pins         west edge, in the channel between the tilt tables
``clk``, ``hclk``,      south edge in the south-west corner, 20.16 um each, then the
``rst_n``               scan pins (60.48 um) and the AHB-Lite pins (241.92 um)
stations                the region's east edge, facing ``u_tile_0``, in the 45.12 um
                        beside ``u_park_data``
======================  ============================================================

The pins draw the register file to the AHB-Lite pins, the averager between the ``vs_``
pins and the parking SRAMs, and the frame geometry to the tilt tables. Pin strips as in the tile
hold each SRAM's registers, and rows are cut 10.08 um beside and 3.78 um above and below
every macro.

Power grid
~~~~~~~~~~

TopMetal2 straps (4.0 um, 75.6 um pitch, from 9.6 um) run the full length of the die and
are the block's supply pins at both ends. Over each tile they meet its TopMetal1 pins. In
the top region they join TopMetal1 straps (2.2 um, 75.6 um pitch) and the Metal1 rails.
The tilt tables and ``u_park_addr`` get the tile's Metal5 straps across their pins. The
turned ``u_park_data`` has its Metal4 pins running east to west, so Metal5 straps 2.81 um
wide lie along them, 11.24 um apart, and TopMetal1 crosses them. Counted from the turned
macro's south end, its pins stand on two grids: from 4.26 um (VDD first) in one half and
from 423.35 um (VSS first) in the other. The eight pins of the periphery between them get
no strap.

Floorplan check
---------------

``check_floorplan.py LEVEL DEF`` reads the placed DEF, the level's ``config.mk`` and the
LEF sizes, and exits 1 on any miss:

======================  ============================================================
item                    rule
======================  ============================================================
outline                 tile core width and stack as above, the stack one corridor
                        from the east core edge, room for the southern part; top tiles in a row on the strip, one channel (at most
                        30 um) apart, the last one channel from the east core edge,
                        die aspect 2.5 to 4
utilization             tile 60% to 64%; top region at most 64%
keep-outs               no cell in an SRAM's halo, in the tile's corridor, on a tile or
                        in a tile channel; only buffers and inverters in the clock strip
orientation             odd SRAMs R0 and even ones MX at the top of their pair; top
                        macros as in the table above
pins                    tile buses on Metal5, each west pin on the track of its east
                        partner, over an SRAM and clear of the Metal5 straps; ``clk``
                        mid-south; top pins on their edges in the order above, supply
                        pins on TopMetal2
routing layers          signals on Metal2 to Metal5 at both levels
======================  ============================================================
