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
between 60% and 64%. Utilization counts the corridors, the gaps between SRAM pairs and the
halos as room, although they hold no rows, so the room that is left in each part of a level
is given by its placement density (section Placement density).

Tile
----

The six ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um) stand under the north
edge as three pairs, slot 0 at the top. In each pair the odd SRAM is on top in R0 with its
pins on its south edge, and the even SRAM is below it mirrored (MX), so that both face their
pins across a channel. The channel holds the slot's pin registers, its neighbor select and
the hold delay of the SRAM inputs. The pairs stand back to back with a 7.56 um gap that
holds no rows.

The SRAMs obstruct Metal1 to Metal4, so no upright wire crosses the stack. A routing
corridor on each side of the stack holds no rows and carries the channels' wires on Metal2
and Metal4, so that every channel opens at both ends into a corridor, and the corridors lead
down to the southern part. The southern part spans the full width under the stack and holds
everything but the channels' logic: the stations, the write path, the read window's
sequencer, slot select and window registers, the lanes, the latency equalizer and the result
packer, with ``clk`` in the middle of the south edge. The bus pins stand at the west and
east edges of the southern part, at the height of their stations (:doc:`bus_plan`, section
Tracks).

The die's aspect sets the tile's width. The block is a row of the top region and four
tiles, so with the tile's area fixed by its utilization, a wider tile is a shorter die and a
longer row. The tile is therefore as narrow as the stack and its corridors allow, and as
tall as its area then gives.

=====================================  =============================================  ==========
item                                   arithmetic                                     um
=====================================  =============================================  ==========
core width                             48.0 + 784.48 + 48.0, up to whole sites        880.80
channels                               64.26, 64.26 and 79.38 for slots 0 to 2        207.90
stack height                           6 x 118.78 + 207.90 + 2 x 7.56                 935.70
cell area with scan flops                                                             262,088 um2
routed cell area                       262,088 x 1.20                                 314,506 um2
SRAM area                              6 x 784.48 x 118.78                            559,083 um2
core height by area                    (314,506 / 0.61 + 559,083) / 880.80            1,220.38
core height                            up to whole rows of 3.78                       1,220.94
southern part                          1,220.94 - 935.70                              285.24
die                                    core + 4.8 each side, + 3.78 top and bottom    890.40 x 1,228.50
die area                                                                              1,093,856 um2
=====================================  =============================================  ==========

The growth of 1.20 is the routed tile's cell area over the netlist's on the first layouts
(312,256 um2 over 260,800): the scan flops, the clock tree, the port and repair buffers and
the hold delay. The target of 61%, inside the specification's 60 to 64%, puts the die near
the top of its 1,065,000 to 1,100,000 um2, which keeps the tile as tall as the band allows.

Channels and corridors
~~~~~~~~~~~~~~~~~~~~~~

A channel is no place for general logic: every net between a channel and the southern part
takes a track in a corridor. The channel therefore holds only what its SRAMs alone use, and
its rows are fenced into parts:

* A pin strip along each SRAM's pin edge holds the registers whose pins join that SRAM's,
  the tie cells of its constant pins and the logic that feeds those registers alone (such as
  the choice between the read and the write address), at 50% fill. A register that serves
  several SRAMs, the shared write data, joins the strip of the lowest, ``u_beam_s2_even``,
  which makes slot 2's channel 15.12 um taller.
* The select band in the middle holds the slot's neighbor select, the logic that the slot's
  read registers alone feed up to the 32 selected bytes. Synthesis keeps those bytes as
  nets of their own (``neighbor`` in the read window), so the choice between slots, which
  joins bytes of all three, stands in the southern part.
* The two rows left over are blocked through global placement and open afterwards for the
  hold delay of the SRAM inputs and for the buffers that the repairs add.

After global placement every gate whose loads all lie in one channel moves into it, and a
net from the southern part with loads in several channels gets one buffer in each, fed from
the one below, so that it takes one track in each stretch of corridor. The placer weighs
nets by timing but adds no buffers of its own, since its trees ignore the SRAMs' walls.

The least that must cross the foot of the stack is the shared write data (64), the two read
addresses (16), the write address, enables and select lines (about 30) and the three slots'
selected bytes (96): about 200 wires. The placed tile of run ``tile_floorplan`` crossed
there with 225 nets. The clock tree, the hold delay and the repairs add more, and the
corridors are sized from the global route of the tree-built tile.

Keep-outs and placement
~~~~~~~~~~~~~~~~~~~~~~~

Rows are cut 9.6 um beside and 3.78 um above and below every SRAM, which also empties the
gap between pairs, and the corridors hold no rows from the foot of the stack up. A pin strip
is as deep as its cells need at 50% fill, past the halo's row (22.68 um, and 37.80 um for
``u_beam_s2_even`` with the write data registers), and the select band is two rows deep.
The placer keeps other cells out of strips and bands.

The port buffers stand at their pins, at the west and east edges of the southern part, and
the repairs leave them in place (``flow/scripts/port_buffers.tcl``).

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
needs at its own density target, or as its macros need, whichever is more. The region's
target is 70%, above the tile's 62%, because its logic has no SRAM channels to feed and its
width adds directly to the die's length.

=====================================  =============================================  ==========
item                                   arithmetic                                     um
=====================================  =============================================  ==========
core height                            clock strip 26.46 + tile 1,228.50              1,254.96
cell area with scan flops                                                             666,944 um2
placed cell area                       666,944 x 1.10                                 733,639 um2
SRAM area                              93,181 + 3 x 416.64 x 118.78                   241,646 um2
top region width by area               (733,639 / 0.70 + 241,646) / 1,254.96          1,027.68
top region width by macros             118.78 + 40.32 + 416.64 + 45.12                620.86
top region width                       the larger, up to whole sites                  1,028.16
die width                              4.8 + 1,028.16 + 4 x (10.08 + 890.40)          4,659.84
                                       + 20.16 + 4.8
core and margins                       3.78 + 1,254.96 + 3.78                         1,262.52
north keep-out                         21 rows of 3.78                                79.38
die height                             1,262.52 + 79.38                               1,341.90
aspect                                 4,659.84 / 1,341.90                            3.47
die area                               4,659.84 x 1,341.90                            6.25 mm2
=====================================  =============================================  ==========

The specification asks for a die about three times as long as tall, 2.5 to 3.5, and at most
6.3 mm2. The core alone gives 3.69, and the SRAM's width sets that: a tile cannot be
narrower than the 784.48 um stack and the corridors that its channels need. Corridors of
28.8 um, which would have given a tile 852 um wide and an aspect of about 3.4, left 338 nets
to cross where the router counted 182 tracks, and 40.8 um overflowed by 795 tracks even with
the channels fenced (runs/tile_floorplan.rst). At its fixed area the tile of 890.40 um is
1,228.50 um tall, four tiles take 3,602 um of the row and the top region, whose 1.29 mm2 is
more than a tile's, another 1,028 um. An aspect of 3.0 would need a tile about 790 um wide,
narrower than the stack with any corridor at all.

The die is therefore made taller than its core by an empty band along the north edge. At
the core's width the two goals leave a die height of 1,331.4 um (aspect 3.5) to 1,352.0 um
(6.3 mm2). The keep-out of 79.38 um (21 rows) sits in the middle of that range, about 0.8%
from each bound, so the die is 3.47 times as long as tall and 6.25 mm2. The band holds no
rows and no cells. The ``vs_`` pins stand on the die's north edge, 79.38 um above the core,
and the TopMetal2 straps and their feeds at the west and east edges are those of the core
alone. The band costs 0.37 mm2 of silicon. A taller clock strip under the tiles, which
narrows the top region instead, would reach 3.38 at 6.23 mm2 for 0.34 mm2, but its first
layout changed the top region's tree and was not carried on (runs/top_outline_aspect.rst).

The tiles are placed in R0 from
the tiles' own abstract (LEF and one Liberty view per corner), flush with the north core
edge and standing on the clock strip. The channels are 10.08 um wide, hold no rows and
carry only the straight bus wires between facing pins, which no repair may buffer. One more
channel of 20.16 um east of ``u_tile_3`` keeps rows for the tie cells of its 77 open east
inputs. The tiles' LEF obstructs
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
``u_tilt_fwd``          MX on the west edge, 83.16 um below ``u_tilt_rev``, pins facing
                        north
``motor_`` pins         west edge, in the channel between the tilt tables
``clk``, ``hclk``,      south edge in the south-west corner, 20.16 um each, then the
``rst_n``               scan pins (60.48 um) and the AHB-Lite pins (241.92 um)
stations                the region's east edge, facing ``u_tile_0``'s bus pins, 216 to
                        362 um above the tiles' south edge
======================  ============================================================

The pins draw the register file to the AHB-Lite pins, the averager between the ``vs_``
pins and the parking SRAMs, and the frame geometry to the tilt tables. Pin strips as in the tile
hold each SRAM's registers, and rows are cut 10.08 um beside and 3.78 um above and below
every macro.

Power grid
~~~~~~~~~~

TopMetal2 straps (10.0 um, 75.6 um pitch, from 9.6 um) run the full length of the die and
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

``check_floorplan.py LEVEL DEF`` reads the routed DEF (fill cells left out), the level's
``config.mk`` and the LEF sizes, and exits 1 on any miss:

======================  ============================================================
item                    rule
======================  ============================================================
outline                 tile core width and stack as above, the stack one corridor
                        from the west core edge, each slot's channel as configured,
                        room for the southern part; top tiles in a row on the strip,
                        one channel (at most 30 um) apart, the last one channel from
                        the east core edge, die aspect 2.5 to 3.5
utilization             tile 60% to 64%; top region at most 72%
keep-outs               no cell in an SRAM's halo, in the tile's corridors, on a tile
                        or in a tile channel; only buffers and inverters in the clock
                        strip
orientation             odd SRAMs R0 and even ones MX at the top of their pair; top
                        macros as in the table above
pins                    tile buses on Metal5 in the southern part, each west pin on the
                        track of its east partner, none within 0.42 um of a rail;
                        ``clk`` mid-south; top pins on their edges in the order above,
                        supply pins on TopMetal2
routing layers          signals on Metal2 to Metal5 at both levels
======================  ============================================================

Spare cells
-----------

Release 1.2 adds spare cells to the base layers of the released routed tile (release 1.0)
and of the ECO 1 top (release 1.1), so that a later fix can be made in metal alone. Every
released cell keeps its place and master. Fill gives way to the spares and is placed again
around them. The levels hold no decap cells, because the fill list names fill cells alone
(decap cells break the kit's Metal1 rules), so no decap is given up. The router moves some
released wires aside to reach the spares' pins: in the tile 104 released nets, seven clock
leaves among them (each 1.0 to 1.9 um longer), and in the top about 360. Sign-off timing
moves by a picosecond or two (runs/spares.rst).

Each level gets spare logic of about 2% of its logic cells, counted without fill, antenna
diodes, tie cells and macros, in clusters of 16 cells:

==========================  ==================================  =============================
cell                        count in a cluster                  use
==========================  ==================================  =============================
``sg13g2_nand2_2``          2                                   gating, inversion
``sg13g2_nor2_2``           2
``sg13g2_inv_4``            2                                   inversion, drive
``sg13g2_and2_2``           1
``sg13g2_or2_2``            1
``sg13g2_mux2_2``           1                                   select
``sg13g2_xor2_1``           1                                   compare, parity
``sg13g2_a21oi_2``          1
``sg13g2_o21ai_1``          1
``sg13g2_buf_4``            1                                   buffer
``sg13g2_dlygate4sd3_1``    1                                   hold delay, 0.58 ns slow
``sg13g2_sdfrbp_1``         2                                   the design's scan flop
``sg13g2_tielo``            7                                   ties, up to 6 inputs each
==========================  ==================================  =============================

A cluster has 37 inputs. Each is tied low through one of the cluster's own seven tie cells,
which drive at most six inputs each, below the library's fanout limit of 8. Each tied pin
joins its tie net by one Via1 of its own, so a pin can be lifted without touching the
others. Outputs are left open. A cluster is named ``spare_cNN_KIND_K``, its tie nets
``spare_cNN_tie_K``, and the cells are placed FIXED.

A spare flop has its clock, data, scan data, scan enable and reset tied low, so it is held in
reset with its output at 0 and stands on no scan chain. The clock is tied rather than taken
from the tree so that the tree, its skew and its hold figures stay as signed off and no clock
power goes to unused flops. The tree has room for them: a leaf net that clocks fewer than
eight flops and nothing else takes one more sink. A later fix that uses a spare flop joins
its clock pin to such a leaf net as it stands, since every leaf net carries the true clock
(the top's leaves are driven by inverters from an inverted net, so a buffer beside a leaf
driver would clock on the wrong edge, and a buffer behind a leaf adds about 0.155 ns, the
whole site window). The stage writes the nearest such leaf for every spare flop, with its
distance. Scan enable and scan data can be taken from a neighbouring chain flop, or the flop
stays off the chains.

=====================================  ================================  =========================
item                                   tile                              top region
=====================================  ================================  =========================
logic cells                            15,621                            40,201
clusters at 2%                         ceil(312.4 / 16) = 20             ceil(804.0 / 16) = 51
clusters placed                        20, 7, 7 and 6 in the channels    7 x 8 = 56
cells added (23 a cluster)             460                               1,288
pitch                                  131 um along a channel            146.67 x 156.40 um
greatest distance to a cluster         109 um in a channel,              177 um
                                       471 um in the southern part
greatest distance to a spare flop      107 um in a channel,              291 um
                                       462 um in the southern part
spare flop to a leaf with room         at most 18 um                     at most 130 um
=====================================  ================================  =========================

The figures are those of the stage runs in runs/spares.rst.

The spares stand where the rows are free, never over an SRAM, in the tile's corridors (which
have no rows), in the top's clock strip or outside the top region. A placement region (an
SRAM's pin strip, a tile's select band) blocks the rows that it covers in full.

In the tile, the southern part is full: its fill takes 330 sites, in gaps of one to fifteen
sites, which hold no cluster. The clusters therefore stand in the channels, against the
plan of the architecture, an equal share in each, spread evenly along it. They take the
rows at the edges of the pin strips, which the pin strip regions cover in part (by up to
3.34 um of the 3.78 um row) and which held no register, and the free sites of the rows
beside the select bands, which also hold the SRAM inputs' hold delay cells. Every channel
cell lies within 109 um of a cluster. A southern cell can be up to 471 um from one, against
the aim of about 150 um, and 12,891 of the tile's cells lie beyond 150 um. Metal5 runs east
to west and carries eight supply stripes over each SRAM, so no wire crosses an SRAM, and a
fix in the southern part reaches the channel of slot 2 through a corridor, with 629 um of
new wire each way at the median. The corridors use about half their Metal2 and Metal4
tracks.

In the top region, the pitch is the square root of the logic area over the cluster count,
and the grid points that it gives are each moved to the nearest window with room: 3 by 3
bins of 20 um whose gaps of six sites or more hold the cluster, and 5 by 5 bins with a gap for
each flop. Where the dense logic east of ``u_park_data`` keeps such a window more than 50 um
further away, the cluster takes a 5 by 5 window and its flops the nearest gaps that hold
them. Every gate of a cluster lies within 55 um of its centre, but the flops of those clusters
stand up to 396 um from it, and parts of that strip lie up to 291 um from a spare flop. The
spares raise the top region's utilization from 0.723 to 0.743, further over its band of
0.72 (``signoff/pending``).

A metal-only change takes a spare by removing the Via1 of the pin on its tie net and wiring
the pin to the new net. The spare list of each level (``doc/spares``, written by the stage and
handed off with the views) gives every spare's level, name, cell and place, and the clock
list gives each spare flop's nearest leaf net with room.

Placement density
-----------------

The placement density of a part is the area of its placed standard cells over its open row
area, which is its row sites less those under a placement blockage or in a macro's halo.
Logic, buffers, clock cells, tie cells and spares count as used. Fill counts as free, and
antenna diodes are neither used nor free (decap would be counted with them, but neither
level holds any). A free site is an open row site that nothing but fill covers, and a free
run is an unbroken stretch of free sites in one row. A site is 0.48 x 3.78 um.

The tile's utilization of 61.1% (62.5% with spares) divides its cell area by the core less
the SRAMs, a quarter of which holds no rows. Placement density divides by the open rows of one
part alone, so it shows where a fix, a hold buffer or a spare can still be placed: the
tile's rows as a whole are 82.2% used (84.1% with spares), and its southern part 99.5%.

The parts are found from the macros of the routed DEF. In the tile, the southern part is
every row below the lowest SRAM, and a channel is the rows between the two SRAMs of a slot.
The corridors and the gaps between pairs hold no rows. In the top, the top region is every
row west of ``u_tile_0``'s west edge, the clock strip under it included. The clock strip
is the rows under the tiles east of that edge, and the end channel the rows east of
``u_tile_3``. The channels between tiles hold no rows. Free sites in rows that a region (a
pin strip or a select band) covers in full can take only that region's cells, and they are
given apart.

===============  ==========  ==========  =======  ==========  ==========  ===========
part             release     open sites  density  free sites  in regions  largest run
===============  ==========  ==========  =======  ==========  ==========  ===========
southern part    1.0         135,950     99.5%    330         0           15
                 1.2         135,950     99.5%    330         0           15
channel 0        1.0         22,890      45.3%    12,532      7,801       1,635
                 1.2         22,890      50.5%    11,326      7,801       302
channel 1        1.0         22,890      52.3%    10,917      7,575       1,635
                 1.2         22,890      58.5%    9,510       7,575       248
channel 2        1.0         29,430      53.7%    13,631      9,937       1,635
                 1.2         29,430      58.5%    12,224      9,937       253
tile rows        1.0         211,160     82.2%    37,410      25,313      1,635
                 1.2         211,160     84.1%    33,390      25,313      302
top region       1.0         558,345     73.4%    147,555     7,752       879
                 1.1         558,345     74.7%    140,340     7,736       879
                 1.2         558,345     76.7%    129,084     7,736       868
clock strip      1.0 to 1.2  45,171      0.8%     44,779      0           7,525
end channel      1.0 to 1.2  6,825       4.3%     6,314       0           21
top rows         1.0         610,341     67.3%    198,648     7,752       7,525
                 1.1         610,341     68.4%    191,433     7,736       7,525
                 1.2         610,341     70.3%    180,177     7,736       7,525
===============  ==========  ==========  =======  ==========  ==========  ===========

The figures are those of run ``density_rv8`` on the routed layouts of releases 1.0 (commit
5286a69), 1.1 (077b0af) and 1.2 (f1b2c2e). ``make density`` measures them with
``flow/scripts/density.py`` and writes one report per level and release, with every row's
free sites and largest free run, to ``build/density``. Release 1.3 leaves the base layers
as they are, so these figures are the starting point of the next change to them.

The southern part's 330 free sites lie in gaps of one to fifteen sites, and the 282 sites of
its antenna diodes make up the rest of its rows. Only three gaps take the widest hold delay
cell (``sg13g2_dlygate4sd3_1``, 9 sites) and none takes a scan flop (38 sites), so a fix in
the southern part that adds more than a few small cells needs room made for it first. In
release 1.0 each channel had two empty rows, those at the edges of its pin strips, which the
strip regions cover in part, and the spares of release 1.2 stand in them. Outside the
regions, the largest run in release 1.2 is 265 sites in channel 0, and in the other channels
it is the one in the table. The clock strip takes only clock buffers and inverters besides
antenna diodes, and the end channel holds the tie cells of ``u_tile_3``'s open inputs and
their antenna diodes, so the top's room for logic is the top region's.
