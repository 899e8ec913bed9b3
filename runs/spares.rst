Spare cells of release 1.2
==========================

The stage ``make -f flow/Makefile spares`` adds the spare clusters of section Spare cells
(documentation, Floorplan) to the routed tile of release 1.0 and the routed ECO 1 top of
release 1.1, whose GDS files rebuild with their release checksums. A level takes about 25 s
(tile) and 70 s (top) at four threads, tile views included. Each run below started from the
released databases.

====  ==============================================  ==========================================
run   change                                          result
====  ==============================================  ==========================================
1     clusters on a grid over the tile's logic area,  DPL-0038: the legalizer found no room; a
      legalized by the detailed placer with every     single cell moved 166 um. The southern
      released cell locked                            part holds 330 free sites in all
2     own placement into free intervals by query;     21 clusters, but five "channels" found
      clusters in the tile's channels                 (the gaps between SRAM pairs too), and
                                                      the free rows at the pin strips' edges
                                                      blocked
3     a region blocks only the rows that it covers    tile: 441 cells, reach 66 um in the
      in full; channels need free sites               channels, 457 um in the southern part
4     top: rows blocked whole by a region or the      no free interval for a flop within
      excluded zone (first top run)                   756 um of a point
5     spans clipped per row; top grid chosen by       top: reach 327 um, a spare 133 um from its
      reach on a sample; room windows of 3 by 3       cluster's centre
      bins
6     grid pitch from the area; gaps of six sites     reach 335 um east of ``u_park_data``,
      or more, a gap per flop within 5 by 5 bins      gates within 65 um
7     the larger window where it is over 50 um        reach 168 um, gates within 49 um, flops
      nearer, flops to the nearest gap                up to 372 um
8     spare flops' clock pins tied (the first tile    tile sign-off: all 30 checks but record
      sign-off found 42 undriven ``CLK`` pins: the    pass; 441 added, 0 removed, moved or
      stage tied only pins of signal use)             resized, 230 nets rerouted
9     review (doc/design_review.rst, section Review   see below
      of the spare cells): free-site scan mended,
      a delay cell per cluster, reach to a flop and
      clock leaves reported, no slack in the log,
      new diodes named as spares
====  ==============================================  ==========================================

Two runs of the final stage into separate folders gave the same top DEF
(``0a5a8495da806f0e7408247322f197d6``) and GDS byte for byte.

Final stage
-----------

The final stage (run ``spares``, ``make -f flow/Makefile spares`` at four threads, 71 s for
both levels with the tile's views) gave:

=====================================  ===========================  ===========================
figure                                 tile                         top
=====================================  ===========================  ===========================
logic cells, clusters                  15,621, 20                   40,201, 56 (51 needed)
free sites outside regions             12,063                       132,425
cells added (ties)                     460 (140)                    1,288 (392)
released cells moved, resized,         0, 0, 0                      0, 0, 0
removed
greatest distance to a cluster         109 um (channels), 471 um    177 um
                                       (southern part)
greatest distance to a spare flop      107 um, 462 um               291 um (483 cells over
                                                                    200 um)
gate and flop spread in a cluster      27 um, 11 um                 54 um, 396 um
spare flop to a leaf with room         18 um (414 leaves)           130 um (477 leaves)
antenna diodes added                   0                            0
GDS md5                                ``658867d6672991fa``         ``73e862fbc9a12962``
                                       ``013dbc3faff8b016``         ``179fa3fa0f504a44``
=====================================  ===========================  ===========================

CI's fresh clone (commit ``cb27e6d``) rebuilt both GDS files byte for byte, with releases
1.0 and 1.1 at their checksums.

Sign-off
--------

Goals were set in both configurations before their first runs. Run ``spares_signoff`` was
the sign-off of both levels in the development build; run ``signoff_clean_1_2`` is
``make signoff`` from a fresh clone (``runs/signoff_clean_1_2.rst``), whose figures are these
and equal those of ``spares_signoff`` at both levels, row for row in ``runs/signoff.csv``:

=====================================  ===========================  ===========================
figure                                 ``vsc_tile_spares``          ``vsc_top_spares``
=====================================  ===========================  ===========================
verdict                                SIGNOFF PASS, 30 checks      SIGNOFF PASS, 31 checks
cells added (goal at most)             460 (485)                    1,288 (1,300)
cells removed, moved, resized          0, 0, 0 (0, 0, 0)            0, 0, 0 (0, 0, 0)
nets rerouted (goal at most)           247 (600)                    786 (1,550)
setup, hold (release before)           +0.088, +0.080 ns            +0.347, +0.132 ns
                                       (+0.088, +0.078)             (+0.348, +0.132)
power, ``workload``, typical           41.51 mW (41.50)             219.11 mW (219.03)
IR drop                                0.16%                        0.90%
cell area                              322,546 um2 (315,250)        780,490 um2 (760,067)
=====================================  ===========================  ===========================

What failed on the way:

* The tile's first sign-off (before the review) failed ``structure`` on 42 undriven spare
  flop clock pins: the stage tied only pins of signal use, and ``CLK`` is of clock use. It
  now ties both.
* The first full runs of both levels ended with ``record`` failing, since the
  configurations had no rows yet, and the top with ``levels``, which needs the tile's pass.
* A top run started while the tile's run had emptied its folder failed ``power``, ``ir``
  and ``levels`` on the missing tile report (setup +0.347 ns, hold +0.132 ns in that run).
  It was repeated after the tile's and wrote the top's rows of ``runs/signoff.csv``; its log
  and report were lost with the machine that ran it, so the clean run
  ``signoff_clean_1_2`` gives the top's figures above. Its rows equal that run's.
* The tile's rows of ``runs/signoff.csv``, written by ``--record``, were lost to a checkout
  of the file during the top's run and restored from the rows that the run had printed,
  which equal its report's figures. The clean run ``signoff_clean_1_2`` wrote the same 16
  rows in its own clone.

The tile's sign-off moved by no more than 2 ps from release 1.0. The frozen check counts
fill as neither added nor removed.
