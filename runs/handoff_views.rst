Hand-off views read back
========================

``make handoff`` (commit ea9ed44, layouts of ``tile_floorplan`` and ``top_outline_aspect``,
views in ``build/handoff``) writes for each level the GDS, LEF, netlist, Liberty at the slow,
typical and fast corners (each written in a session of its own), SPEF at sign-off's three RC
corners (the flow's extraction with capacitance scaled by 1.12, 1.0 and 0.88) and an SDC for
each mode (``func``, ``shift``) with numbers and reference pins in place of the sign-off
helper's procedures. It then reads every view back in a fresh session of each corner and mode:
the kit's cells and SRAMs, the tile's LEF and Liberty, the top's netlist with its SPEF and SDC,
and after linking the top's own LEF and Liberty. The tile's own views are then read back alone
(see the tile's section below).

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
(Metal3 and Metal4) and match.

The tile
--------

``make handoff-read`` ends with ``handoff-read-tile``, which reads the tile's own netlist with
its SPEF at the corner's RC and its SDC of the mode in a fresh session of each corner and mode,
on the kit's Liberty as for the top. It writes the worst setup and hold of each clock, over
every path group the clock captures, to ``read_back_tile.txt``. The tile has one clock
(``clk``). A session fails when a view can't be read, when a driver with a net has no
parasitics in the SPEF, or when a clock has no setup or hold figure. Release 1.0's tile was read
from ``build/handoff`` and release 1.2's from ``build/handoff_spares``.

The sign-off columns are the slacks per mode and corner in the report of a full sign-off of
release 1.2 (``vsc_tile`` and ``vsc_tile_spares``). Every input checksum of those reports matches
the layouts read here.

Release 1.0:

================  ==========  ==========  ==========  ==========
mode and corner   read back               sign-off
----------------  ----------------------  ----------------------
\                 setup (ns)  hold (ns)   setup (ns)  hold (ns)
================  ==========  ==========  ==========  ==========
func, slow        +0.043      +0.226      +0.088      +0.246
func, typical     +1.138      +0.140      +1.178      +0.156
func, fast        +1.753      +0.043      +1.785      +0.078
shift, slow       +1.133      +0.226      +1.414      +0.246
shift, typical    +1.789      +0.140      +1.991      +0.156
shift, fast       +2.185      +0.043      +2.330      +0.078
================  ==========  ==========  ==========  ==========

Release 1.2:

================  ==========  ==========  ==========  ==========
mode and corner   read back               sign-off
----------------  ----------------------  ----------------------
\                 setup (ns)  hold (ns)   setup (ns)  hold (ns)
================  ==========  ==========  ==========  ==========
func, slow        +0.043      +0.229      +0.088      +0.246
func, typical     +1.138      +0.141      +1.178      +0.156
func, fast        +1.754      +0.043      +1.785      +0.080
shift, slow       +1.133      +0.229      +1.414      +0.246
shift, typical    +1.789      +0.141      +1.991      +0.156
shift, fast       +2.185      +0.043      +2.330      +0.080
================  ==========  ==========  ==========  ==========

Every view was read and every session timed the tile. As at the top, the read-back is stricter
than sign-off in every mode and corner. The gap is 0.03 to 0.05 ns on setup in ``func``,
0.15 to 0.28 ns on setup in ``shift`` and 0.02 to 0.04 ns on hold. The two releases differ
by 0.003 ns at most, and the worst paths below are the same in both.

The main cause is the standard-cell Liberty. Sign-off's timing reads the flow platform's copy
(revision 0.1.3), while the read-back reads the kit's (revision 0.1.4), which has new tables for
11 cells, the tile's flop ``sg13g2_sdfrbp_1`` among them, and pin capacitance ranges in place of
single values. The ranges show in the read-back's reports as a lower load on the early clock
path than on the late one for the same net. To separate the causes, sign-off's inputs were put
into a plain session of the hand-off netlist one at a time (release 1.0, slacks in ns):

========================================  ============  ===========  =============
session                                   func slow     func fast    shift slow
                                          setup         hold         setup
========================================  ============  ===========  =============
hand-off views, the kit's Liberty         +0.043        +0.043       +1.133
sign-off's Liberty                        +0.088        +0.068       +1.256
and sign-off's extraction                 +0.088        +0.069       +1.271
and sign-off's SDC                        +0.088        +0.073       +1.271
sign-off                                  +0.088        +0.078       +1.414
========================================  ============  ===========  =============

Sign-off's SDC gives loads in fF, so it was read with the capacitance unit set to fF. Release
1.2 gives the same steps to within 0.001 ns.

At ``func`` slow both report the same worst setup path, from the port ``west_bw_data[61]`` into
``u_stations.east_bw_data[61]``. The 0.045 ns between them splits as follows (release 1.0):

========================================  ==========  ==========  ==========
part of the path                          read back   sign-off    difference
========================================  ==========  ==========  ==========
late arrival of the reference register    1.528       1.501       0.027
capture clock arrival, early              1.366       1.383       -0.017
data path from the port                   2.208       2.209       -0.001
setup time                                0.352       0.351       0.001
========================================  ==========  ==========  ==========

(Figures in ns, the difference is read back minus sign-off.) The hand-off SDC counts the
tile's ports from ``g_lane[0].u_lane.g_frame[0].g_beam[1].u_range.low_q[4]`` at every corner,
and sign-off from ``g_lane[1].u_lane.range_q[0]`` at slow. Release 1.2's SDC counts from
``g_lane[1].u_lane.b_q[5]``. On sign-off's Liberty the hand-off views reach sign-off's slack
with the hand-off SDC's register, so the clock parts of the path differ because of the library
and not because of the choice of register.

On hold at ``func`` fast the two sessions end on different paths. The read-back's worst is the
output ``east_sd_payload[39]`` at +0.043 ns. Sign-off's worst is the path from
``u_beam_store.pin_data[0]`` into the SRAM ``u_beam_store.u_beam_s1_odd`` at +0.078 ns, which the
read-back times at +0.056 ns:

========================================  ==========  ==========  ==========
part of the path                          read back   sign-off    difference
========================================  ==========  ==========  ==========
launch clock arrival, early               0.539       0.551       -0.012
data path                                 0.491       0.496       -0.005
capture clock arrival, late               0.578       0.570       0.008
clock reconvergence pessimism             0.012       0.010       0.002
hold time of the SRAM                     0.359       0.359       0.000
========================================  ==========  ==========  ==========

(Figures in ns, the difference is read back minus sign-off.) The clocks differ by a few ps at
every stage of the tree. On sign-off's Liberty this path reads +0.077 ns, and with sign-off's
extraction as well +0.079 ns. With all of sign-off's inputs, a plain session still finds
``east_sd_payload[39]`` worst, at +0.073 ns, while sign-off lists that output at +0.122 ns.
The 0.050 ns between the two is about the hold uncertainty of 0.05 ns, but how sign-off times
that output was not traced.

In ``shift`` the worst setup path is the feed-through from ``west_scan_en`` to
``east_scan_en``, whose input and output delays both count from the reference register.
Sign-off's report takes the reference at its late arrival at both ends (31.501 and 41.501 ns at
slow). A plain session takes the late arrival at the launch and the early arrival at the
capture (41.358 ns). That costs 0.143 ns, the 10% between the late and early derates over the
reference's clock latency of 1.43 ns. Of the rest of the 0.281 ns, 0.123 ns is the library and
0.015 ns the parasitics.

The hand-off SPEF sums to 264.9 pF of net capacitance at the slow corner for release 1.0 and to
267.5 pF for release 1.2. Sign-off reports 259.9 pF and 262.4 pF of wire capacitance. The
hand-off netlist leaves out the 94 antenna diodes because the flow writes it without
physical-only cells. The SPEF names their pins, so the read-back warns and drops about 1.2 fF
on each of those nets. The top's read-back gives the same warnings, and it reads the same kit
Liberty, so part of the top's difference above may have the same cause. That was not measured.

The check was shown to fail on three damaged copies of release 1.0's views:

==========================================  ====================================================
input                                       result
==========================================  ====================================================
slow SPEF cut before its 9000th net         ``FLW-0933 8779 drivers of the tile lack
                                            parasitics in its SPEF at slow``
slow SPEF cut inside a net                  the reader stops with a syntax error at the end of
                                            the file
``func`` SDC without its ``create_clock``   ``FLW-0931 the tile's SDC of mode func has no
                                            clock clk``
==========================================  ====================================================

A SPEF cut at a net boundary is read without error, and an SDC without its clock is read with
warnings alone, so these two pass unless the session checks the annotation and the clocks.

``make handoff`` gave the figures above in ``build/handoff`` and ``build/handoff_spares``, and
release 1.0's again in ``build/handoff_eco1``, which holds the same tile. The typical corners
were not split into parts.
