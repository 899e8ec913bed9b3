Top sign-off, fourth run
========================

The whole sign-off run on the top of run ``top_power_grid`` (10.0 um TopMetal2 straps), with
the supplies fed at the two ends of every strap (``[power]`` in ``signoff/vsc_top.toml``) and
the tile's whole run (``tile_signoff_third``, SIGNOFF PASS) on disk for its GDS:

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
            0.89983 % (at most 1), 10.8 mV at u_tile_1 (2379.37, 594.155)
            0.85225 % (at most 1), 10.2 mV at u_tile_1 (2377.72, 644.285)
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        6 of 7 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN vsc_top (not signed off): 29 passed; open: goals, record; not applicable: frozen, rebuilt, faults

Setup is +0.256 ns and hold +0.130 ns with the tiles by their views, the clock-pin slew
56 ps, and the port registers lie within 0.082 ns of the mean arrival in ``func`` (0.348 ns
in ``shift``, against 1.2). Power on the ``workload`` bench at the typical corner is
218.0 mW. The only misses are the die's aspect of 3.69 and the run record. The bench,
coverage (99.8% of lines, 98.8% of branches), mutants (29 of 30 and 20 of 20), gate-level
simulation, equivalence, crossings and structure passed. DRC ran the kit's 590 main rules;
the extra rules and density were not part of this run.
