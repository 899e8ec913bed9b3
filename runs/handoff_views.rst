Hand-off views read back
========================

``make handoff`` (commit ea9ed44, layouts of ``tile_floorplan`` and ``top_outline_aspect``,
views in ``build/handoff``) writes for each level the GDS, LEF, netlist, Liberty at the slow,
typical and fast corners (each written in a session of its own), SPEF at sign-off's three RC
corners (the flow's extraction with capacitance scaled by 1.12, 1.0 and 0.88) and an SDC for
each mode (``func``, ``shift``) with numbers and reference pins in place of the sign-off
helper's procedures. It then reads every view back in a fresh session of each corner and mode:
the kit's cells and SRAMs, the tile's LEF and Liberty, the top's netlist with its SPEF and SDC,
and after linking the top's own LEF and Liberty.

The sign-off columns are those of run ``top_signoff_fifth`` on the same layout.

================  ==========  ==========  ==========  ==========  ==========
mode and corner   read back               sign-off                top's view
----------------  ----------------------  ----------------------  ----------
\                 setup (ns)  hold (ns)   setup (ns)  hold (ns)
================  ==========  ==========  ==========  ==========  ==========
func, slow        +0.110      +0.312      +0.314      +0.373      389 pins
func, typical     +1.128      +0.157      +1.282      +0.222      389 pins
func, fast        +1.692      +0.054      +1.820      +0.123      389 pins
shift, slow       +10.366     +0.312      +10.678     +0.373      389 pins
shift, typical    +12.282     +0.157      +12.483     +0.222      389 pins
shift, fast       +13.437     +0.054      +13.578     +0.123      389 pins
================  ==========  ==========  ==========  ==========  ==========

Every view was read and every session timed the design. The read-back is stricter than
sign-off in every mode and corner, by 0.13 to 0.31 ns on setup and 0.06 to 0.07 ns on hold.

At ``func`` slow both report the same worst setup path, from ``vs_rd_data_valid`` into the
averager's old-word queue (``u_averager.u_old_words.entry[5][48]``), and the path was
reported in full in a plain session of the same views to compare it with sign-off's report.
Both count the 3.6 ns input delay from the late arrival, with the 5% derate, of a reference
register near the mean arrival. The 0.204 ns between them splits as follows:

========================================  ==========  ==========  ==========
part of the path                          read back   sign-off    difference
========================================  ==========  ==========  ==========
late arrival of the reference register    3.799       3.723       0.076
capture clock arrival, early              3.325       3.379       0.054
data path from the port                   1.930       1.858       0.072
========================================  ==========  ==========  ==========

(Figures in ns.) The hand-off SDC names ``u_scheduler.u_sector_table.b_word[58]``, the
register that its own session on the hand-off SPEF found nearest the mean at the slow corner,
and sign-off takes ``u_averager.u_old_words.entry[13][7]`` on its own extraction. The two
sessions compute the clock and data delays on different parasitics. The hand-off SPEF sums to
393 pF of net capacitance at the slow corner, and sign-off reports 383 pF of wire capacitance
from its own extraction.

On hold the two sessions end on different paths. The read-back's worst at the fast corner is
an ``hclk`` input (``ahb_hwdata[18]`` into ``u_regfile.tilt_data_write[18]``), whose zero
minimum delay starts at the early arrival of the hand-off SDC's reference register
(``u_regfile.staging[80]``) at 0.235 ns. Sign-off's reference for ``hclk`` at that corner
(``u_regfile.u_snapshot_crossing.snapshot[50]``) arrives at 0.276 ns. Sign-off's worst is the
internal path from ``u_averager.park_data_q[47]`` to ``u_averager.park_wdata[49]`` at
+0.123 ns, which the plain session reads at +0.072 ns, so hold also differs by about 0.05 ns
where no reference register is involved. Whether the parasitics or the delay calculation
cause the differences on internal paths was not traced.

A plain timing session that reads the hand-off views is therefore about 0.2 ns stricter on the
top's input ports at the slow corner than sign-off, and about 0.06 ns stricter on hold. The
integration notes give the mean arrival that the budgets count from.

The LEF's 389 signal pin shapes were compared with the top cell's pin shapes in the GDS
(Metal3 and Metal4) and match. Not compared: the tile's own views against its sign-off.
