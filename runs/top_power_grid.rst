Top power grid fed at the strap ends
====================================

Sign-off's IR check feeds a supply net over its block pins unless the configuration names
sources. The top's pins are the whole TopMetal2 straps, so runs up to ``top_signoff_third``
fed every strap along its full length and read 0.14%. The chip feeds the block only at both
ends of each strap, at the die's west and east edges. With those 66 points as sources
(``[power]`` in ``signoff/vsc_top.toml``, written by ``flow/scripts/power_sources.py`` from
the routed DEF), the layout of ``top_floorplan`` dropped well over its share:

::

    fail drop/VDD: 1.8056 % (at most 1), 21.7 mV at u_tile_1 (2379.37, 594.155)
    fail drop/VSS: 1.6862 % (at most 1), 20.2 mV at u_tile_1 (2377.72, 644.285)

The drop lies in the middle of the die, where the straps are furthest from both feeds, and
falls with their resistance. The straps were widened from 4.0 to 10.0 um at the same pitch
(``TOP_STRAP_WIDTH``), which should divide the drop by 2.5. The layout with the wider straps
is run ``top_power_grid``; its sign-off run is ``top_signoff_fourth``.

The wider grid left the top's netlist and settings as they were, yet the clock tree of the
top region came out differently. Flat timing of the two layouts:

===============================  ==================  ================  ================
row                              limit               4.0 um straps     10.0 um straps
===============================  ==================  ================  ================
setup, worst path                >= 0                +0.326            +0.342
hold, worst path                 >= 0                +0.067 (fast)     +0.064 (fast)
site means window                0.2 ns              0.078 / 0.117     0.164 / 0.167
top registers from their mean    0.15 ns             0.112             0.353 (167 over)
SRAM leads, top                  0 to 0.3 ns         0.277             0.371 (2 out)
rows passed                      33                  33                31
===============================  ==================  ================  ================

The registers over the limit are the read registers of the parking SRAMs and 71 of the
column unit, up to 0.35 ns after the region's mean at the slow corner; their SRAMs then
lead them by more than 0.3 ns. The tree builder reported that it had held back two trees by
up to 1.0 and 1.2 ns so that paths into later trees would keep their hold (excerpt in
``tools/logs/top_power_grid.txt``). Two
tries, each in a build of its own, were dropped:

* without that balancing (``-no_tree_balance``) the gated trees came out early instead,
  registers from 1.085 ns before to 0.110 ns after the region's mean;
* with the tree's skew limit at 0.10 ns in place of 0.15, since its own estimate had the
  region's registers up to 0.25 ns after their mean, flat timing failed four rows: the
  region's registers up to 0.257 ns from their mean, the site means 0.327 ns apart, hold
  -0.014 ns at the fast corner, and one SRAM lagging its read registers by 3 ps.

The two rows stand in ``signoff/pending`` (``flat_timing``) with these two attempts; the
grid's effect on the tree was not found.
