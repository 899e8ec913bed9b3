Rebuilt GDS
===========

The GDS merge writes the time of writing into the stream's library and structure headers,
so every rebuild of the same database gave a new file, and the top's level, LVS and DRC
checks, which compare the tile's GDS with the one that its own whole run judged, failed
after each rebuild. The flow now writes each level's ``6_final.gds`` again without those
times (``flow/scripts/gds_stable.py``).

On the tile of run ``tile_floorplan`` (commit 1d8d0ac), the GDS of the build in
``build/flow`` and two more runs of the finish and GDS stages on a second build of the same
layout in ``build/try`` gave one checksum, and the two builds' DEF files were equal too:

::

    bb5966fae9176eb2710a7a29f523e690  build/flow/vsc_tile/.../6_final.gds
    bb5966fae9176eb2710a7a29f523e690  build/try/t9/vsc_tile/.../6_final.gds   (finish and GDS, first run)
    bb5966fae9176eb2710a7a29f523e690  build/try/t9/vsc_tile/.../6_final.gds   (finish and GDS, second run)

The top's GDS goes through the same step; its rebuild was not repeated here.
