Top outline within the aspect goal
==================================

The top's core, four tiles and the top region in a row, is 3.69 times as long as tall
(``top_gate_trim``), and the tile's locked area and the SRAM stack's width leave no narrower
tile (``doc/floorplan.rst``, section Top). The die was therefore made taller than the core
needs, within the die-area goal of 6.3 mm2. Three layouts decided how.

Layouts
-------

=====  ====================================================  ===========  =========  ===============
try    change                                                die (um)     aspect     flat timing
=====  ====================================================  ===========  =========  ===============
1      clock strip under the tiles 32 rows (120.96 um) in    4,587.84 x   3.38       31 of 33
       place of 7, so the top region is narrower             1,357.02
2      an empty band of 79.38 um (21 rows) along the north   4,659.84 x   3.47       30 of 33
       edge, core as before                                  1,341.90
3      band as in 2; the top region's mean brought to the    4,659.84 x   3.47       33 of 33
       tiles' after the tree, SRAMs hung on nets of the      1,341.90
       right polarity
=====  ====================================================  ===========  =========  ===============

Try 1 left 84 of the top region's registers up to 0.166 ns from their mean after routing
(the column unit's gated registers and 13 of the parking address registers), and the
parking address SRAM led its read registers by -0.002 ns at the fast corner. Try 2 kept the
core as it was, yet its tree came out different: the tree builder held its trees back by
up to 0.61 ns for hold instead of 1.0 to 1.2 ns (the excerpt for try 3, whose tree is the same,
is in ``tools/logs/top_outline_aspect.txt``), so that its latency was 0.79 to 0.86 ns against
1.38 to 1.45 ns in ``top_gate_trim``. The top region's registers then arrived 0.424 ns before
the tiles' site means, hold at the fast corner was -0.011 ns, and the SRAM lead step moved
no SRAM (leads of 0.016 to 0.039 ns at the slow corner, -0.001 ns at the fast one).

Two causes came out of that. The spine gives the tiles and the top region their arrival
before the tree exists, and the tree builder's waits for hold, which follow small changes
of placement, set the top region's depth below its tap. And the tree at the top is built of
inverters with every level at the kit's fanout limit of 8: climbing one net at a time, the
lead step met only inverted nets and full ones, and in try 1 the first upright net with room
was 0.313 ns early, past the limit of 0.3 (FR-6).

Fix
---

Two steps after the tree, before the gate trim of ``top_gate_trim`` and the repairs:

* ``flow/scripts/top_site_trim.tcl`` measures the top region's mean arrival against the
  tiles' site means (each tile's pin arrival plus its own 1.43 ns) at the slow corner, and
  adds spine buffers ahead of the stage that feeds the tap and the clock gates while the
  region is early, or skips spine stages there while it is late. In try 3 it added four.
* ``flow/scripts/top_sram_leaf.tcl`` takes every SRAM whose lead is still under its target
  of 0.15 ns and hangs its clock pin on the net of the region's tree that comes nearest the
  target, upright (an even number of inverters from the tap), with room for one more load and
  within 200 um of the pin. Its old leaf is removed when nothing else hangs on it.

Results
-------

Flat timing of both routed levels (``make flat-timing``):

===============================  ==================  ================  ================
row                              limit               top_gate_trim     try 3
===============================  ==================  ================  ================
setup, worst path                >= 0                +0.476            +0.272
hold, worst path                 >= 0                +0.054 (fast)     +0.077 (fast)
site means window                0.2 ns              0.158 / 0.160     0.038 / 0.016
top registers from their mean    0.15 ns             0.105             0.070
SRAM leads, top, slow            0 to 0.3 ns         0.221 to 0.272    0.159 to 0.198
SRAM leads, top, fast            0 to 0.3 ns         0.000 to 0.106    0.065 to 0.075
skew between any two sinks       0.8 ns              0.414             0.279
rows passed                      33                  33                33
===============================  ==================  ================  ================

Global routing ended with a total congestion of 45 and detailed routing with no violation.
The supply sources that sign-off reads (``[power]`` in ``signoff/vsc_top.toml``) were written
again from the routed DEF by ``flow/scripts/power_sources.py`` and came out the same 66
points, since the straps and the die's west and east edges did not move.

The first try was reviewed by a reviewer with no part in it (``doc/design_review.rst``,
FR-5 to FR-9). The taller strip would use the added area better than the band (3.38 at
6.23 mm2, for 0.34 mm2 of filler, against 0.37 mm2 of empty band here), but its layout was
not built again with the two new steps; the band was kept because it leaves the core, the
grid and the supply feeds as they were.
