Tile DRC with the kit's density rules
=====================================

Sign-off runs without the kit's density rules (``[decks] density`` left at its default in
``signoff/vsc_tile.toml``), and the flow inserts no metal or active fill. One DRC of the
released tile (GDS ``bb5966fae9176eb2710a7a29f523e690``, fresh clone of commit 5286a69) was run
from a copy of the configuration kept in the build folder, with ``[decks] density = true`` as
its only change:

::

    signoff run build/tmp/vsc_tile_density.toml --only drc -j 4 --out build/signoff/tile_density

It took 702 s and failed: 3 of 14 items passed, and 11 density rules fail, all of them a
minimum density or a minimum fill coverage over a window (AFil.g, M1.j, M2.j, M3.j, M4.j,
M5.j, M2Fil.h, M4Fil.h, M5Fil.h, TM1.c, TM2.c). Excerpt:

::

    fail rule/M5Fil.h: 6 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 800.00) in vsc_tile, ...
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (445.20, 614.25) in vsc_tile
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (445.20, 614.25) in vsc_tile

No maximum-density rule failed. The misses are those of a layout without fill; the block is
handed off unfilled, and the chip's fill has to meet these rules (``doc/integration.rst``,
section Views and corners). The top was not run with density rules. This stays an open point.
