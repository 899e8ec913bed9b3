Fill
====

Release 1.4 hands off the tile of release 1.2 and the top of release 1.3 with metal and active
fill, so that the block meets the kit's density rules for a tape-out of every mask. The fill
is shapes on the kit's filler datatype (22) in each level's stream alone, in the level's own
top cell. No cell, wire, via or pin of either database changes, and the databases, netlists,
parasitics and timing views of releases 1.2 and 1.3 stay those of the hand-off. The ``fill``
stage (``flow/scripts/fill.py``, ``make -f flow/Makefile fill``) writes both streams after
the ``eco2`` stage, the tile's first, and the top's stream carries the filled tile.

Layers and places
-----------------

=========  =====================================  ==============================================
level      layers                                 where
=========  =====================================  ==============================================
tile       Activ, GatPoly, Metal1 to Metal5,      inside the outline, 2 um from its edge (1.2 um
           TopMetal1                              for Activ and GatPoly, 3 um for TopMetal1);
                                                  never TopMetal2, the block grid's layer
top        Activ, GatPoly, Metal1 to Metal5,      the top region, the clock strip and the
           TopMetal1                              channels between the tiles, never inside a
                                                  tile's outline
top        TopMetal2                              the whole die between the block grid's straps,
                                                  over the tiles too
=========  =====================================  ==============================================

Activ and GatPoly fill is placed only where no instance stands: 1.2 um from the outline of
every cell, SRAM and tile, which holds the kit's spaces of Activ fill to Cont and GatPoly
(1.1 um), NWell (1.0 um) and TRANS (1.0 um) inside them. The rows of the standard cells are
filled with filler cells, so device fill goes into the SRAM halos, the channels and the
margins of the rows. GatPoly fill keeps 1.1 um from Activ fill.

Metal fill never enters an SRAM's outline on Metal1 to Metal4, the layers that the macro
obstructs, and keeps its space from the macro's own shapes above it. Over a tile the top
fills TopMetal2 alone; the tile's shapes on the other layers are not read at the top, since
the top's fill keeps its space from the tile's outline.

Shapes and spaces
-----------------

================  =========================================  ============  ===========  =========
layer             shapes (um)                                space to      space to     space
                                                             drawn shapes  clock wires  between
================  =========================================  ============  ===========  =========
Activ             3.4 x 3.4 on a 5.0 pitch                   0.42          --           0.42
GatPoly           5.0 x 1.4 on an 8.6 x 5.0 pitch            1.1           --           0.8
Metal1, Metal5    5.0 x 2.0 on a 6.2 x 3.2 pitch, then       0.5           1.0          0.42
                  2.0 x 2.0 and 4.0 x 1.0 in what is left
Metal2, Metal4    pieces of the free region of at most       0.5           1.0          0.42
                  5.0 x 5.0, then 2.0 x 2.0 and 1.0 x 4.0
                  in what is left
Metal3            as Metal2, the last boxes 4.0 x 1.0        0.5           1.0          0.42
TopMetal1, 2      5.0 x 10.0 (10.0 x 5.0 on TopMetal2) on    3.0           3.0          3.0
                  an 8.0 x 13.0 pitch, then 5.0 x 5.0
================  =========================================  ============  ===========  =========

Every metal fill shape is at least 1.0 um wide and 4 um2 large, and its bounding box is at
most 5.0 um on either side, since the kit's deck judges the greatest fill width on the box
(rule MnFil.a2). The stage checks width, space and notch of each layer's fill against the
kit's least values before it writes the stream, and leaves out a shape that breaks one (the
count is in ``build/fill/LEVEL/fill.txt``). The space to drawn shapes, 0.5 um on Metal1 to
Metal5, is the kit's 0.42 um with a margin for the grid, and it is the same to signal,
supply and pin shapes. A space of 1.0 um was tried on the tile first: Metal2 then reached
only 31% and Metal3 33%, under the kit's 35%. The larger space of 1.0 um to the wires of
clock nets keeps the fill's capacitance off the clock trees, whose insertion delays the
tile's and the top's trees are balanced against. The clock nets are those that the database
marks as clock, with their patches, and at the top also ``clk`` and ``hclk`` from the pins to
the roots of their trees, which it marks as signal. The Metal2 to Metal4 pieces are the free
region itself, cut on a 5.5 um grid from the die's origin and opened to the least width, so
that they fill the free tracks between the signal wires, which 2 um boxes could not enter.
The boxes of the other passes are fitted within 50 um cells of the die, so that they follow
the free region of their own cell alone.

Fill keeps 2 um from the outline on Metal1 to Metal5, 1.2 um on Activ and GatPoly and 3 um
on TopMetal1 and TopMetal2, so that the chip's wires to the block's pins and the chip's own
fill along the block's edge keep the kit's fill spaces (0.42 um, 3.0 um on the top metals).
The shapes and regions are found by query: the stream gives every shape of each layer, of
any datatype and in any cell below the level (SRAMs and cells included); the routed DEF
gives the die and the wires of the clock nets; the stream's instances give the outlines of
cells, SRAMs and tiles.

Density
-------

The kit's density rules ask for Activ between 35% and 55% of the die, GatPoly at least 15%,
Metal1 to Metal5 between 35% and 60%, TopMetal1 and TopMetal2 between 25% and 70%, and in
every window of 800 x 800 um at 400 um steps at least 25% and at most 65% (Activ) or 75%
(metals). They are judged at the top, whose DRC reads the tiles' streams. The kit's density
deck gave these global densities on the released and the filled streams (run
``fill_density``, `Fill <../runs/fill.rst>`__, which also gives each layer's least and
greatest window):

===========  ========  ========  ========  ========
layer        tile      tile      top       top
             released  filled    released  filled
===========  ========  ========  ========  ========
Activ        33.26     36.50     31.58     36.81
GatPoly      16.77     17.08     16.24     16.49
Metal1       33.05     41.41     30.53     42.12
Metal2       23.96     37.18     20.13     39.81
Metal3       29.01     39.85     24.32     41.85
Metal4       28.39     48.15     23.83     49.24
Metal5       15.18     44.95     13.41     43.66
TopMetal1     5.66     37.09      5.34     37.15
TopMetal2     0.00      0.00     24.74     49.61
===========  ========  ========  ========  ========

On the filled top the deck reports no rule broken, globally or in any window. The tile alone
breaks only the global TopMetal2 rule, since the block grid's TopMetal2 is the top's. The
SRAMs take 51% of the tile. Inside their outlines Metal2 covers 37%, and outside them only
10%, so the tile's Metal2 rests on the free tracks between the standard cells' wires. Activ
has the least margin (1.5 points at both levels), since device fill stands only outside the
cells, in the SRAM halos, the channels and the row ends.

Timing
------

Sign-off extracts from the database, which holds no fill. The fill's effect on timing is
measured by the project's own extraction with the fill shapes added to a copy of each level's
database as shapes of the ground net, a pessimistic bound, since floating fill couples less
than grounded fill. Each mode and corner is timed in a session of its own
(``make fill-timing``, `Fill and timing <../runs/fill_timing.rst>`__), and no slack may go
negative. Where one would, the nets of the failing paths are named to the stage
(``--wide-nets``) and get the larger space that clock nets have.

The chip's fill over the block
------------------------------

The block comes filled on every layer that the chip's fill uses (Activ, GatPoly, Metal1 to
Metal5, TopMetal1 and TopMetal2). The chip's fill must keep out of the block's outline on all
of them, and keep the kit's fill spaces from the block's edge. The density of the block's
windows is met without the chip's fill.

A later metal-only change
-------------------------

A metal-only change on release 1.4 starts from the released database, as ECO 2 did, and its
stream is written without fill. The same ``fill`` stage then fills that stream again, which
removes the fill around the new wires and makes it again. The fill follows the geometry: the
pieces of Metal2 to Metal4 are cut on a grid fixed to the die's origin, and the boxes are
fitted within 50 um cells. So the fill changes only near the change's new or removed wires. With a 0.2 x 20 um wire
added on Metal3 and on Metal5 of the tile (run ``fill_change``), four Metal3 and five Metal5
fill shapes changed, none more than 8.8 um from the wire; before the 50 um cells were
introduced, the same wire moved Metal5 fill up to 406 um away (review finding FL-12). Every mask that carries fill near the change changes with it,
which the change's plan must count. The change's sign-off compares the database with that of
release 1.4 in its ``[frozen]`` table, as before, since the database never holds fill.
