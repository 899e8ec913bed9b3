Fill of release 1.4
===================

The ``fill`` stage (`Fill <../doc/fill.rst>`__) adds fill to the stream of the tile of
release 1.2 (GDS ``658867d6672991fa013dbc3faff8b016``) and of the top of release 1.3
(``3bfe6056dca489527cf52a8a058ef030``). These runs decided its shapes and spaces. Density
figures are those of the kit's density deck, run alone on a stream with four threads
(``klayout -b -r density.drc -rd input=... -rd topcell=... -rd threads=4``).

fill_density
------------

The released tile breaks 11 of the kit's density rules and the released top 12 globally plus
74 windows (``M5Fil.h`` 33, ``M2Fil.h`` 20, ``M4Fil.h`` 14, ``M3Fil.h`` 7). With fill, the
tile alone breaks only ``TM2.c`` (TopMetal2 0.00%, the block grid's layer is the top's), and the
top breaks none. Global densities in percent:

===========  ========  ========  ========  ========  ==============
layer        tile      tile      top       top       least
             released  filled    released  filled
===========  ========  ========  ========  ========  ==============
Activ        33.26     36.50     31.58     36.81     35
GatPoly      16.77     17.08     16.24     16.49     15
Metal1       33.05     41.41     30.53     42.12     35
Metal2       23.96     37.18     20.13     39.81     35
Metal3       29.01     39.85     24.32     41.85     35
Metal4       28.39     48.15     23.83     49.24     35
Metal5       15.18     44.95     13.41     43.66     35
TopMetal1     5.66     37.09      5.34     37.15     25
TopMetal2     0.00      0.00     24.74     49.61     25
===========  ========  ========  ========  ========  ==============

The deck took 205 s on the filled tile and 785 s on the filled top, and its window rules (at
least 25%, at most 65% for Activ and 75% for metal) report no window on either filled stream.
Each layer's least and greatest 800 um window of the tile, from
``flow/scripts/density_windows.py`` (``make -f flow/Makefile fill-density``, drawn and fill
shapes), are below. The same script on the top's streams ran for over 40 minutes without
an answer and was stopped, so the top's windows rest on the deck's rules alone.

.. include:: fill_windows.txt
   :literal:

tile_fill_density
-----------------

The tile's DRC with the kit's density rules, from a copy of ``signoff/vsc_tile_fill.toml`` in the
build folder with ``[decks] density = true`` as its only change, on the filled tile
(``signoff run build/tmp/vsc_tile_fill_density.toml --only drc -j 2``, 2,247 s), passes every
rule but the global TopMetal2 density, which the tile never fills:

::

    FAIL  drc          3 of 4 items passed, 2247 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (445.20, 614.25) in vsc_tile

Tile sign-off, first fill
-------------------------

The first filled tile (GDS ``8be74c9ac233f5988437cf03fb57b4af``) cut the free region of Metal2
to Metal4 into pieces of 5 x 10 um and gave all fill 0.42 um between shapes. Its sign-off
(``vsc_tile_fill``, whose figures ``--record`` wrote although it failed, and the passing run
wrote again) passed 29 checks and failed drc:

::

    fail rule/GFil.c: 7 of 'Min. GatPoly:filler space = 0.80' at (17.23, 420.58) in vsc_tile, ...
    fail rule/M2Fil.a2: 5131 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um' at (3.50, 614.00) ...
    fail rule/M3Fil.a2: 3687 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um' ...
    fail rule/M4Fil.a2: 6931 of '5.18. M4Fil.a2 : Max. Metal4:filler width is 5.0 um' ...

The kit judges the greatest fill width on a shape's box, so the pieces are now at most
5 x 5 um, and GatPoly fill keeps 0.8 um between shapes. The review of the plan found the same
(FL-1, FL-3) and three more faults that were mended before the next sign-off: the outline read
to whole microns (FL-2), clock patches and the top's ``clk`` and ``hclk`` missing from the
clock space (FL-8), and fill that moved far after a small change (FL-12). Metal2 fell from
38.18% to 37.18% of the tile with the smaller pieces.

Spaces tried
------------

On the tile, with one fill pass of 5 x 2 um boxes (the kit's own size) at 1.0 um from every
drawn shape, Metal2 gained 1.5 points, Metal3 3.4 and Metal4 3.1, far under the 35% needed.
The free region of Metal2 at 0.5 um from every shape, opened to 1 um, is 17% of the tile,
since the SRAMs take 51% of it and the standard cells' Metal2 is dense. Smaller boxes after
the large ones, at 0.5 um, brought Metal2 to 31% (1.0 um) and 31.1% (0.5 um); only the
pieces of the free region reached 38%. So the space to drawn shapes is 0.5 um and the pieces
stay.

fill_change
-----------

A wire of 0.2 x 20 um was added on Metal3 and on Metal5 at (445, 600) of the released tile and
the tile filled again on those layers. Against the released fill, four Metal3 and five Metal5
fill shapes changed, the farthest 8.75 um from the wire. Before the boxes were fitted in
50 um cells, the same wire moved Metal5 fill up to 406 um away (FL-12).

Stream and checks
-----------------

The tile's stream rebuilds byte for byte, with one process and with eight (MD5 of the first
fill ``8be74c9a...`` in three builds). The final streams are tile
``555082b7a69698a7864437cba3a49ea2`` and top ``16e969a24b4377500929fb45344252f8``.
``make fill-check`` holds every cell of each filled stream to its release's, and
``make fill-netlists`` each level's routed netlist; both pass, and their ``-bad`` twins fail.

Not checked
-----------

The kit's extra rules, which hold most fill width and space rules, run in the tile's
sign-off but not the top's (``[decks] extra_rules = false``); the stage checks width, space
and notch of its own fill. The fill was not run through the kit's own fill script.

Sign-off of release 1.4
-----------------------

::

    PASS  frozen       23 of 23 items passed, 648 s
    PASS  drc          3 of 3 items passed, 3576 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS vsc_top_fill: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS vsc_tile_fill: 30 passed; not applicable: rebuilt, levels, faults, record

Both frozen checks give 0 cells added, removed, moved and resized and 0 nets rerouted. The
top's first whole run failed ``levels`` alone, because the tile's report that it read came
from a run of the tile's DRC and LVS only (`Releases <../doc/releases.rst>`__, section
Release 1.4).
