First flat timing of both levels
================================

``make flat-timing`` timed the routed top with its four tiles as logic, in four sessions
(``func`` and ``shift`` at the slow and fast corners), two at a time. It read the layouts
of the current build:

=====  ===========================================================================  ================
level  netlist and parasitics                                                       written
=====  ===========================================================================  ================
top    ``build/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.{v,spef}``      2026-12-21 14:53
tile   ``build/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.{v,spef}``    2026-12-21 13:07
=====  ===========================================================================  ================

The tile's parasitics were read once for each of ``u_tile_0`` to ``u_tile_3``. The slow
corner takes 1.12 times the extracted capacitance and the fast corner 0.88 times, as the
sign-off does, with the kit's slow and fast Liberty (the fast SRAM views are at -55 C).
The design holds 107,308 instances and 16,317 registers. A session took 13 to 16 s on
two threads, and the whole target about 35 s from an empty folder.

Every net with a load was annotated. The 16,273 drivers without parasitics are unused
inverted flop outputs. The parasitics also name 566 antenna diode pins (295 in the top,
271 over the four tiles) that the final netlists leave out, so about 1.1 fF per diode is
missing from those nets. The turnaround nets at the east end of ``u_tile_3``, from
``east_scan_out`` back to ``east_scan_ret``, join three pieces of parasitics, which are
summed.

Results
-------

Clock figures are the mean of early and late arrival, so the derate is left out as in
the budget. They are the same in both modes.

==========================================  ==========  ================  ===============
figure                                      limit       slow              fast
==========================================  ==========  ================  ===============
setup slack, ``func``                       0           -0.155 ns         +1.847 ns
setup slack, ``shift``                      0           +9.074 ns         +13.416 ns
hold slack, both modes                      0           +0.124 ns         +0.071 ns
insertion, ``clk`` to any flop or SRAM      5.1 ns      4.169 ns          1.706 ns
insertion with the late derate              --          4.377 ns          1.791 ns
site means, top region and tiles            --          3.805, 3.857 to   1.567, 1.581 to
                                                        3.861 ns          1.583 ns
window of the five site means               0.2 ns      0.056 ns          0.016 ns
top region flops from their mean            0.15 ns     0.108 ns          0.037 ns
tile flops from their mean                  0.15 ns     0.308 ns (140     0.123 ns
                                                        over per tile)
skew between any two sinks                  0.8 ns      0.610 ns          0.254 ns
SRAM lead, top region                       0.1-0.3 ns  0.117-0.296 ns    0.043-0.112 ns
SRAM lead, tiles                            0.1-0.3 ns  0.198-0.352 ns    0.079-0.148 ns
``hclk`` flops, top region only             --          0.51-0.53 ns      0.23 ns
==========================================  ==========  ================  ===============

Paths between sites run only between neighbours, and in ``func`` they read:

==============================  ================  ================  ===============  ===============
sites                           setup, slow       setup, fast       hold, slow       hold, fast
==============================  ================  ================  ===============  ===============
top region to ``u_tile_0``      +1.790 ns         +4.720 ns         +2.105 ns        +0.822 ns
``u_tile_0`` to top region      +4.585 ns         +5.786 ns         +0.694 ns        +0.222 ns
``u_tile_0`` to ``u_tile_1``    +0.001 ns         +2.028 ns         +3.017 ns        +1.134 ns
``u_tile_1`` to ``u_tile_2``    -0.052 ns         +2.006 ns         +2.967 ns        +1.114 ns
``u_tile_2`` to ``u_tile_3``    +0.001 ns         +2.028 ns         +3.017 ns        +1.134 ns
westward between tiles          +2.616 ns or      +4.995 ns or      +2.404 ns or     +0.873 ns or
                                more              more              more             more
==============================  ================  ================  ===============  ===============

Hold between sites is the same in ``shift``, and setup there has 16.6 ns or more. No
register path joins the top region to ``u_tile_1``, ``u_tile_2`` or ``u_tile_3`` directly.
The worst hold between sites is the result bus from ``u_tile_0`` into the top's station at
the fast corner, +0.222 ns, so the shortfall of DR-15 does not appear in any of the four
sites.

Lines from the reports:

::

    setup: slack -0.1548 from u_tile_3/u_read_window.fill_q[2][8]$_DFF_P_/Q to u_tile_3/u_read_window.window_q[10]$_DFFE_PP_/D
    cross: setup u_tile_1 u_tile_2 slack -0.0519 from u_tile_1/scan_lockup_3/Q to u_tile_2/u_equalizer.payload_q[5][33]$_DFF_P_/SCD
       0.929    9.169 ^ u_tile_1/scan_out_buffer_3/X (sg13g2_buf_1)
       0.177   10.254   clock reconvergence pessimism
      -0.463    9.791   library setup time
    lead: u_tile_0 u_tile_0/u_beam_store.u_beam_s1_odd.u_macro registers 64 lead 0.352

Misses
------

- The worst setup path in ``func`` at the slow corner lies inside ``u_tile_3``, from
  ``u_read_window.fill_q`` to ``window_q``. It starts at the register of the path that
  failed the tile's own sign-off, and only the tile can mend it.
- The scan path from the lockup latch at ``u_tile_1``'s chain output to the first scan flop
  of ``u_tile_2`` misses by 0.052 ns in ``func``. It has half a period, and the chain
  output buffer (``sg13g2_buf_1``) takes 0.93 ns across the channel. The setup check on the
  scan data pin has no condition on scan enable in the kit's Liberty, so it is timed
  although ``scan_en`` is held at 0. Tiles 1 and 2 hang on opposite halves of the clock
  spine and share less of the tree than the other neighbours, which keep +0.001 ns.
- In every tile 140 flops lie more than 0.15 ns from the site mean at the slow corner, up to
  +0.308 ns. Most of them are SRAM read registers (``u_read_window.read_q``, the beam store's
  pin registers) and the ``east_bw_data`` stations.
- The SRAM leads leave the band at both corners: ``u_beam_s1_even`` and ``u_beam_s1_odd``
  lead by 0.344 and 0.352 ns at the slow corner, and three top SRAMs and four in each tile
  lead by less than 0.1 ns at the fast corner.

The make target passes these misses only while ``signoff/pending`` lists them in its
``flat_timing`` row, and fails once that row stands with nothing left to list. It fails
wherever the check could not be made: a session error, a missing file, a net without
parasitics, a parasitic pin other than a diode's that the netlist lacks, or a report that
the summary cannot read. With
``u_tile_2``'s parasitics left out, ``make flat-timing-bad`` saw the session refuse the
layout:

::

    flat timing: 17316 drivers without parasitics, 216 in part

A tile SPEF cut inside a net stopped the session with a syntax error, and one cut between
nets left 23,668 drivers without parasitics.

On the final layouts
--------------------

The same target on the layouts of runs ``tile_late_derate`` and ``top_scan_chains`` read 13
misses of 33 rows:

==========================================  ==========  ================  ===============
figure                                      limit       slow              fast
==========================================  ==========  ================  ===============
setup slack, ``func``                       0           -0.167 ns         +1.801 ns
hold slack, both modes                      0           +0.184 ns         +0.029 ns
insertion, ``clk`` to any flop or SRAM      5.1 ns      4.132 ns          1.690 ns
window of the five site means               0.2 ns      0.046 ns          0.016 ns
top region flops from their mean            0.15 ns     0.142 ns          0.046 ns
tile flops from their mean                  0.15 ns     0.285 ns (48      0.114 ns
                                                        over per tile)
skew between any two sinks                  0.8 ns      0.584 ns          0.249 ns
SRAM lead, top region                       0.1-0.3 ns  0.180-0.242 ns    0.056-0.104 ns
SRAM lead, tiles                            0.1-0.3 ns  0.181-0.347 ns    0.075-0.144 ns
setup, tile to next tile eastward           0           -0.010, -0.030,   +2.020 ns or
                                                        -0.002 ns         more
==========================================  ==========  ================  ===============

::

    setup: slack -0.1674 from u_tile_3/u_read_window.fill_q[2][8]$_DFF_P_/Q to u_tile_3/u_read_window.window_q[42]$_DFFE_PP_/D
    cross: setup u_tile_1 u_tile_2 slack -0.0304 from u_tile_1/u_stations.east_ctl_rst_n$_DFF_PP0_/Q to u_tile_2/u_stations.east_ctl_rst_n$_DFF_PP0_/D

The eastward misses are the control reset's station chain: each tile's station input
carries the delay cells that its removal and hold need (about 1.5 ns at the slow corner),
and with the channel's wire it takes 10 to 30 ps more than the two tiles' port budgets.
Hold between the sites passes in all four (DR-15), the worst being the top's own port at
the fast corner, +0.029 ns. The flops that lie furthest from their tile's mean fell from
140 to 48 a tile with the tile of ``tile_late_derate``.

Not checked
-----------

The typical corner was not run, and the parasitics are the flow's extraction scaled, not
the sign-off's own. Coupling capacitance counts to ground, so crosstalk is not timed. The
SDC takes its port reference from the register nearest the mean of the whole die, which
lies 0.035 ns after the top region's mean at the slow corner. Site means and distances count flops only,
SRAMs enter the insertion, skew and lead rows, and the lockup latches and clock gates are
not counted as sinks. Paths to and from ports are left out of the figures between sites.
