Timing with fill
================

Release 1.4 carries metal and active fill as shapes of datatype 22 in each level's own GDS
cell, and neither routed database holds it, so sign-off extracts the layouts without fill. Run
``fill_timing`` (``make fill-timing``, output in ``build/fill_timing``) measures what the fill
does to timing on both levels, in both modes and at the three corners, with the project's own
extraction of the released databases once without and once with the fill. Run
``fill_flat_timing`` (``make fill-flat-timing``) times the two levels flat with the same
parasitics. Both read the fill stage's layouts ``build/fill/vsc_tile/vsc_tile.gds`` (MD5
``555082b7...``) and ``build/fill/vsc_top/vsc_top.gds`` (``16e969a2...``) beside the routed
DEF of the tile of release 1.2 and of the top of release 1.3. The runs were developed on
earlier fill layouts, which gave figures within 0.03 ns of these.

Method
------

Each step is a plain tool session, and every timing session covers one level, case, mode and
corner:

#. ``fill_timing_shapes.py`` reads the boxes of datatype 22 on Metal1 to TopMetal2 that the
   level's own cell holds (not those of the tiles inside the top) and cuts other shapes into
   boxes. Activ and GatPoly fill is counted and left out. The step fails if a box lies outside
   the die or touches a drawing or pin shape of its layer anywhere in the level.
#. ``fill_timing_extract.tcl`` reads the released DEF with sign-off's LEF files, adds every
   box to the ground net VSS as a special wire, sets the via resistances that sign-off sets
   and extracts with OpenRCX and the kit's rules. The corners scale the capacitance by 1.12,
   1.0 and 0.88, as sign-off does.
#. ``fill_timing.tcl`` reads sign-off's Liberty of the corner (at the top with the tile's
   view of the same corner), the DEF and the SPEF, then the level's SDC in the mode with the
   clock tree built, propagated clocks, on-chip variation and the recovery, removal and clock
   gating checks, and reads the SPEF again. It fails if a driver with a load has no
   parasitics. It writes the worst setup and hold over every check, the ten worst endpoints
   of each with the nets of their data path, and the slack of every endpoint.
#. ``fill_timing_summary.py`` compares the cases and fails if a report is missing or not
   understood, if the number of boxes extracted differs from the number read, if the figures
   without fill are more than 0.002 ns from sign-off's, or if a slack with fill lies below
   ``FILL_SLACK_MIN`` (0 ns). For every path below the limit it names the nets that gained the
   most capacitance and the layers of their wires.

The extraction treats fill on the ground net as a bound: a signal's coupling to a box is
counted as capacitance to ground. Floating fill couples through two capacitances in series
and adds less. A box that touches a wire is not a bound at all. With fill boxes laid onto the
wires of ``net3695`` the extraction gave that net 37 fF in place of its 181 fF, so the shapes
step refuses such a layout.

Without fill the sessions match sign-off. The tile's and the top's SPEF without
fill equal sign-off's own byte for byte apart from the date line, and every setup and hold
figure of the twelve rows equals the sign-off reports' ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of ``vsc_tile_spares`` and ``vsc_top_eco2`` to 0.0001 ns.

Fill extracted
--------------

==========  ==========  ==========
layer       tile        top
==========  ==========  ==========
Metal1      11,958      44,180
Metal2      12,930      42,372
Metal3      8,034       37,708
Metal4      15,221      44,472
Metal5      42,332      79,089
TopMetal1   7,836       13,513
TopMetal2   0           35,588
boxes       125,991     363,225
==========  ==========  ==========

(Shapes of each layer. The last row gives the boxes that the shapes were cut into.) The
tile's nets gain 17.5 pF (234.3 to 251.8 pF, 7.5%), the top's 37.9 pF (369.0 to 406.9 pF,
10.3%). The most on one net is 64 fF in the tile (``net27373``, 245 to 309 fF) and 96 fF at
the top (``beam_data[7]``, 228 to 325 fF, one of the beam inputs routed along the die's north
band).

Results
-------

Worst slack over every check, in ns (setup includes outputs and recovery):

========  =====  =======  ==========  ==========  ==========  ==========
level     mode   corner   setup                   hold
--------  -----  -------  ----------------------  ----------------------
\                         without     with        without     with
========  =====  =======  ==========  ==========  ==========  ==========
vsc_tile  func   slow     +0.088      +0.067      +0.246      +0.260
\         func   typ      +1.178      +1.166      +0.156      +0.167
\         func   fast     +1.785      +1.778      +0.080      +0.084
\         shift  slow     +1.414      +1.386      +0.246      +0.260
\         shift  typ      +1.991      +1.975      +0.156      +0.167
\         shift  fast     +2.330      +2.321      +0.080      +0.084
vsc_top   func   slow     +0.347      +0.287      +0.380      +0.393
\         func   typ      +1.297      +1.265      +0.222      +0.223
\         func   fast     +1.829      +1.808      +0.132      +0.132
\         shift  slow     +10.682     +10.600     +0.380      +0.393
\         shift  typ      +12.486     +12.438     +0.222      +0.223
\         shift  fast     +13.580     +13.547     +0.132      +0.132
========  =====  =======  ==========  ==========  ==========  ==========

No slack goes negative. The fill costs at most 0.082 ns of worst setup (the top in ``shift``
at the slow corner, on 10.7 ns), and 0.060 ns where the slack is under 1 ns (the top in
``func`` at the slow corner). Worst hold improves by up to 0.015 ns, because the clock and the
data slow down together, except at the top's fast corner, where it stays at +0.132 ns.

The ten worst endpoints of each check, in ns, for the tile:

=============  =====  =======  =====================================================================
mode, corner   check  fill     ten worst slacks (ns)
=============  =====  =======  =====================================================================
func, slow     setup  without  0.088  0.162  0.187  0.205  0.229  0.280  0.286  0.288  0.295  0.321
\                     with     0.067  0.144  0.152  0.163  0.199  0.249  0.267  0.268  0.269  0.269
\              hold   without  0.246  0.247  0.249  0.250  0.251  0.251  0.251  0.252  0.254  0.256
\                     with     0.260  0.262  0.262  0.264  0.264  0.267  0.267  0.269  0.273  0.274
func, typ      setup  without  1.178  1.223  1.228  1.245  1.258  1.283  1.288  1.291  1.294  1.297
\                     with     1.166  1.214  1.214  1.215  1.243  1.267  1.274  1.281  1.282  1.288
\              hold   without  0.156  0.157  0.157  0.159  0.161  0.162  0.163  0.163  0.163  0.163
\                     with     0.167  0.168  0.168  0.168  0.168  0.168  0.169  0.169  0.170  0.170
func, fast     setup  without  1.785  1.814  1.819  1.837  1.845  1.846  1.849  1.852  1.852  1.859
\                     with     1.778  1.809  1.812  1.821  1.835  1.838  1.844  1.845  1.847  1.853
\              hold   without  0.080  0.090  0.096  0.097  0.098  0.098  0.098  0.100  0.102  0.102
\                     with     0.084  0.090  0.096  0.099  0.100  0.104  0.104  0.106  0.106  0.107
shift, slow    setup  without  1.414  2.037  2.238  2.289  2.311  2.337  4.909  4.910  4.911  4.926
\                     with     1.386  1.991  2.202  2.231  2.263  2.278  4.809  4.811  4.812  4.828
\              hold   without  0.246  0.247  0.249  0.250  0.251  0.251  0.251  0.252  0.254  0.256
\                     with     0.260  0.262  0.262  0.264  0.264  0.267  0.267  0.269  0.273  0.274
shift, typ     setup  without  1.991  2.424  2.537  2.567  2.581  2.602  6.818  6.819  6.822  6.828
\                     with     1.975  2.398  2.516  2.533  2.552  2.568  6.763  6.763  6.767  6.774
\              hold   without  0.156  0.157  0.157  0.159  0.161  0.162  0.163  0.163  0.163  0.163
\                     with     0.167  0.168  0.168  0.168  0.168  0.168  0.169  0.169  0.170  0.170
shift, fast    setup  without  2.330  2.641  2.706  2.725  2.735  2.754  7.246  7.460  7.530  7.545
\                     with     2.321  2.627  2.693  2.705  2.718  2.735  7.193  7.447  7.521  7.523
\              hold   without  0.080  0.090  0.096  0.097  0.098  0.098  0.098  0.100  0.102  0.102
\                     with     0.084  0.090  0.096  0.099  0.100  0.104  0.104  0.106  0.106  0.107
=============  =====  =======  =====================================================================

and for the top:

=============  =====  =======  =====================================================================
mode, corner   check  fill     ten worst slacks (ns)
=============  =====  =======  =====================================================================
func, slow     setup  without  0.347  0.352  0.356  0.366  0.372  0.377  0.379  0.381  0.383  0.385
\                     with     0.287  0.290  0.295  0.298  0.301  0.302  0.310  0.315  0.317  0.319
\              hold   without  0.380  0.389  0.390  0.397  0.397  0.409  0.409  0.410  0.412  0.413
\                     with     0.393  0.395  0.402  0.409  0.413  0.418  0.418  0.419  0.419  0.420
func, typ      setup  without  1.297  1.308  1.313  1.315  1.317  1.319  1.320  1.321  1.322  1.322
\                     with     1.265  1.269  1.272  1.278  1.278  1.278  1.281  1.283  1.287  1.288
\              hold   without  0.222  0.228  0.232  0.233  0.241  0.243  0.245  0.245  0.246  0.246
\                     with     0.223  0.231  0.234  0.237  0.245  0.245  0.246  0.247  0.249  0.251
func, fast     setup  without  1.829  1.829  1.843  1.844  1.845  1.845  1.845  1.846  1.847  1.847
\                     with     1.808  1.811  1.821  1.822  1.823  1.823  1.824  1.824  1.825  1.825
\              hold   without  0.132  0.134  0.136  0.136  0.137  0.139  0.139  0.140  0.141  0.141
\                     with     0.132  0.132  0.132  0.134  0.136  0.137  0.137  0.138  0.141  0.142
shift, slow    setup  without  10.682 10.974 11.105 11.424 13.726 13.809 14.479 14.481 17.465 17.506
\                     with     10.600 10.917 11.041 11.318 13.569 13.574 14.363 14.367 17.485 17.533
\              hold   without  0.380  0.389  0.390  0.397  0.397  0.409  0.409  0.410  0.412  0.413
\                     with     0.393  0.395  0.402  0.409  0.413  0.418  0.418  0.419  0.419  0.420
shift, typ     setup  without  12.486 12.708 12.818 13.004 14.552 14.566 14.980 15.010 18.263 18.288
\                     with     12.438 12.675 12.782 12.943 14.424 14.460 14.916 14.942 18.275 18.305
\              hold   without  0.222  0.228  0.232  0.233  0.241  0.243  0.245  0.245  0.246  0.246
\                     with     0.223  0.231  0.234  0.237  0.245  0.245  0.246  0.247  0.249  0.251
shift, fast    setup  without  13.580 13.767 13.867 13.991 15.039 15.061 15.306 15.310 18.741 18.758
\                     with     13.547 13.744 13.843 13.952 14.952 15.008 15.269 15.272 18.744 18.763
\              hold   without  0.132  0.134  0.136  0.136  0.137  0.139  0.139  0.140  0.141  0.141
\                     with     0.132  0.132  0.132  0.134  0.136  0.137  0.137  0.138  0.141  0.142
=============  =====  =======  =====================================================================

Largest effects
---------------

The tile's worst path, the feed of ``west_bw_data[61]`` through ``input3695`` and ``net3695``
across the tile, loses 0.021 ns (+0.088 to +0.067 ns in ``func`` at the slow corner). The
largest change at any endpoint with less than 1 ns of slack is 0.215 ns on the channel feed
from ``u_stations.east_bw_word[4]`` to ``u_beam_store.pin_address[4]`` (+0.878 to +0.663 ns,
same mode and corner). Its nets gain 7 to 23 fF each:

========================  ==========  ==========  ==============================
net                       without     with        driver
========================  ==========  ==========  ==============================
``net3848``               173.4 fF    180.6 fF    ``u_stations.east_bw_word[4]``
``_09209_``               120.3 fF    130.6 fF    ``_18733_`` (``sg13g2_inv_1``)
``channel_feed_33_net``   176.0 fF    199.4 fF    ``channel_feed_33``
``channel_feed_34_net``   212.9 fF    225.7 fF    ``channel_feed_34``
========================  ==========  ==========  ==============================

The inverter ``_18733_`` alone is 0.079 ns slower. At the top the worst path stays the one
from ``vs_rd_data_valid`` into ``u_averager.u_old_words.entry[9][54]``, and most of its
0.060 ns comes from the clock: the reference register's late arrival, from which the port's
3.6 ns budget counts, moves by 0.249 ns, the capturing register's clock by 0.229 ns, and the
data path from the port grows by 0.040 ns. The largest change at any endpoint is 0.79 ns on
the scan enable into ``u_averager.u_old_words.entry[3][21]`` in ``shift`` (+22.30 to
+21.51 ns).

Flat timing
-----------

The extraction gives parasitics for both levels, and flat timing (``flat-timing-eco2`` with the
two levels' SPEF in place of the flow's) reads them: the top's netlist of release 1.3, the
tile's of release 1.2 and each level's own SPEF, the tile's under each of the four
instances. It ran on the SPEF without and with fill, and all 33 rows pass in both:

====================================  =============  =============  =============  =============
figure                                slow, without  slow, with     fast, without  fast, with
====================================  =============  =============  =============  =============
setup, ``func`` (ns)                  +0.332         +0.258         +1.843         +1.819
setup, ``shift`` (ns)                 +10.163        +9.754         +13.635        +13.479
hold, both modes (ns)                 +0.246         +0.260         +0.081         +0.085
insertion, ``clk`` to any sink (ns)   3.631          3.901          1.565          1.645
window of the five site means (ns)    0.025          0.046          0.020          0.016
skew between any two sinks (ns)       0.260          0.299          0.146          0.134
SRAM lead, tiles (ns)                 0.119-0.149    0.123-0.151    0.049-0.070    0.051-0.071
SRAM lead, top region (ns)            0.156-0.199    0.169-0.195    0.065-0.075    0.061-0.079
====================================  =============  =============  =============  =============

The fill delays the ``clk`` tree by about 0.27 ns at the slow corner and 0.08 ns at the fast
one, and the block's mean arrival moves with it, which the chip's clock tree must take from the
filled figures. Without fill flat timing gives +0.332/+0.081 ns on sign-off's extraction,
against +0.316/+0.079 ns on the flow's own SPEF (run ``eco2_checks_metal4``).

OpenRCX leaves the unread input ``ahb_htrans[0]`` out of its SPEF, since its net has no load,
and the flat timing script counted that port as a driver without parasitics. It now passes an
input port whose net has no load, as it passed every other driver without load, and
``flat-timing-bad`` still fails on its cut tile SPEF.

Bad inputs
----------

Each check was seen to fail:

===========================  ===============================================================
target (run)                 input and result
===========================  ===============================================================
``fill-timing-crowd-bad``    the tile's fill with 186 boxes beside the wires of ``net3695``,
(``fill_timing_crowd``)      at the least spacing of each layer and clear of other shapes:
                             ``func`` slow setup -0.108 ns, and the summary fails naming
                             ``net3695 +30.25 fF on Metal2, Metal3, Metal4, Metal5``
``fill-timing-touch-bad``    the tile's fill with 51 boxes on the wires of ``net3695``: the
(``fill_timing_touch``)      shapes step fails (``fill: vsc_tile Metal5 8 boxes touch drawn
                             shapes``, and the same on Metal2 to Metal4)
``fill-timing-bad``          the reports of ``fill_timing`` against a limit of 1 ns: the
(``fill_timing_limit``)      summary fails on 14 rows (``fail: vsc_tile func slow setup
                             +0.0667``)
===========================  ===============================================================

Left out
--------

* Floating fill. The figures with fill take every net's capacitance at its grounded upper
  bound. That bounds each delay, not each slack: where a capturing clock gains more delay than
  the data path, floating fill could leave less slack than grounded fill, on setup and on hold
  alike.
* Coupling between the levels. The top's extraction sees each tile as a block, so the top's
  TopMetal2 fill over the tiles never meets the tile's wires, and the tile's fill never meets
  the top's wires over the tile. Flat timing joins the two extractions and misses the same.
* The top's own timing reads the tile's Liberty views of release 1.2, made without fill. The
  tile's fill reaches the top only in flat timing.
* Activ and GatPoly fill, which lie below the extractor's lowest layer.
* The rules' coverage. The kit's OpenRCX rules were fitted on regular wire patterns. Fill boxes
  a few microns wide are taken as wires of that width, and no field solver was run to
  check them. Coupling below 0.1 fF is grounded in both cases.
* Checks other than slack. Slew, capacitance and fanout limits and pulse widths were not
  timed with fill. Flat timing checked the clock figures above.
* Sign-off itself. It reads the databases, so its figures for release 1.4 are those of
  releases 1.2 and 1.3.

The top's shapes step reads every drawn shape of the level to check for touching fill, and
takes about 5 minutes and 6.7 GB. The whole run takes about 9 minutes at six sessions side by
side, and flat timing takes 1 minute.
