Top sign-off, third run
=======================

The whole sign-off run on the top of run ``top_floorplan`` (commit c7e6aa0), with the
tile's own whole run (``tile_signoff_third``, SIGNOFF PASS) on disk for its GDS:

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        6 of 7 items passed
            die_aspect/max | 3.6909 (at most 3.5)
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN vsc_top (not signed off): 29 passed; open: goals, record; not applicable: frozen, rebuilt, faults

===============================  ==============================  ==============================
figure                           top_signoff_second              this run
===============================  ==============================  ==============================
setup, worst (tiles by views)    +0.005 ns                       +0.313 ns
hold, worst                      +0.016 ns                       +0.131 ns
SRAM output load, worst          65.5 fF against 64              within the limit
clock-pin slew, typical          --                              52 ps
IR drop                          0.19%                           0.14% (at most 1%)
die                              5,506.08 x 1,073.52 um          4,659.84 x 1,262.52 um
die area                         5.91 mm2                        5.88 mm2 (at most 6.3)
aspect                           5.13                            3.69 (2.5 to 3.5)
===============================  ==============================  ==============================

The only miss is the die's aspect (``floorplan_aspect`` and ``vsc_top:goals`` in
``signoff/pending``); the run record stays open until a whole run is SIGNOFF PASS. The
bench (12 runs), coverage (99.8% of lines, 98.8% of branches), mutants (29 of 30 and 20 of
20, the survivor being tile 3's station reset, as before), gate-level simulation,
equivalence, crossings and structure passed. IR was fed over the 49 VDD and 51 VSS pin
shapes of the TopMetal2 straps at both ends of the die. DRC ran the kit's 590 main rules
with the tiles and SRAMs as black boxes; the extra rules and density were not run at the
top (sign-off leaves the extra rules out above 10,000 cells).
