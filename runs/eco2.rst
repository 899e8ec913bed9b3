ECO 2 stage and sign-off
========================

The stage ``eco2`` (``make -f flow/Makefile eco2-routed``, four threads) starts from the routed
top of release 1.2 (GDS ``73e862fbc9a12962179fa3fa0f504a44``) and joins 14 spare cells of
clusters ``spare_c09`` and ``spare_c02`` by the connection list. Each run of the stage takes
about 20 s, the detailed route well under a second, so every idea was taken to sign-off
rather than judged at global route.

Runs
----

==========================  ===================================================================
run                         what it showed
==========================  ===================================================================
``eco2_stage_first``        The set term on ``_17141_``. 36 nets to route, one router violation
                            after the first pass and none after the second, one antenna mended
                            by a jumper, no cell added, removed, moved or resized. Four tie
                            cells that lost every load were disconnected.
``eco2_first`` (sign-off)   FAIL: ``equiv`` and ``rtl`` (``ahb_irq`` and ``ahb_hrdata[2]``
                            differ, ``u_regfile.irq_status[2]`` has no partner), ``frozen``
                            (every layer listed in ``layers`` changed, because the list named
                            the changed layers) and ``goals`` (``cells_removed`` 4). Setup
                            +0.347 ns, hold +0.132 ns, every other layout and timing check
                            passed.
``eco2_top_metal4``         Detailed route with Metal4 as its top layer: 22,477 violations in
                            the first pass and 12,227 after three rounds, since every released
                            Metal5 wire became a violation. Stopped by the stage's routed check.
``eco2_metal5_closed``      Global route with no room on Metal5 and TopMetal1: the router
                            still took Metal5 on seven nets. Not kept.
``eco2_stage_done``         The set term on ``_17143_`` (``req & ack_seen & engaged_seen``),
                            ties without loads kept on their nets. 40 nets to route, no
                            violation, one jumper.
``eco2_second``,            ``structure`` and ``equiv`` PASS; ``frozen`` ERROR on ``GatPoly``,
``eco2_third`` (sign-off)   which is not a layer of the layout; then ``frozen`` PASS with 0
                            cells added, removed, moved or resized and 41 nets rerouted.
``eco2_layout`` (sign-off)  Every check but the function checks and goals: SIGNOFF PARTIAL with
                            25 passed, setup +0.347 ns, hold +0.132 ns, power 219.12 mW.
``eco2_stage_named``        The new registers' output nets named after the synthesized
                            registers' outputs (review finding E2-4). Routing as before, 41
                            nets changed; GDS ``537f0089a6fc9bc6a7374e5efe43aa12``.
``eco2_layers_probe``       A copy of the configuration with every layer in ``layers``, run
                            for ``frozen`` alone to measure the masks: nine changed.
``eco2_keep_wires``         Third try at Metal5, from a scratch copy of the stage: the 13
                            released nets that only gain pins keep their wires and only the 11
                            that lose a pin are cleared. The router went on from the kept wires
                            (DRT-9862), no violation, but new branches still took Metal5 and
                            Via4.
``eco2_guides_metal3``      Scratch copy: routing layers Metal2 to Metal3 for the incremental
                            global route, as the design's setting. Kept for the detailed route
                            too, every released net with wire above Metal3 was routed anew
                            (76,110 violations, not routed); set back to Metal5 before the
                            detailed route, the guides of the changed nets lay on Metal1 to
                            Metal3 alone, yet eight nets still got Metal5 wire, with or without
                            timing in the detailed route.
``eco2_net_layers_metal3``  Scratch copy: the layout tool's own bound on a net's layers, Metal2
                            to Metal3, on the 40 changed nets. Metal5 and Via4 unchanged, but
                            kept wires on Metal4 were routed anew and the router moved released
                            neighbours, 54 nets in all.
``eco2_metal4``             The stage as it stands: kept wires, and the 40 changed nets bound
                            to Metal2 to Metal4 (``ECO2_LAYERS``, hook
                            ``tools/eco2_route.tcl``). 11 nets cleared, violations 2, 1, 0 over
                            the router's rounds, no antenna, no cell added, removed, moved or
                            resized; GDS ``3bfe6056dca489527cf52a8a058ef030``. The same bound
                            with every changed wire cleared also kept Metal5, with about as many
                            nets changed; kept wires were chosen because a released net keeps
                            its route.
``eco2_layers_probe2``      The probe of ``eco2_layers_probe`` on ``eco2_metal4``: seven masks
                            change, Via4 and Metal5 do not (below); 42 nets rerouted.
``eco2_metal4_signoff``     The whole sign-off of ``eco2_metal4`` with ``Via4`` and ``Metal5``
                            added to ``layers``, after the tile's own sign-off in the same
                            build: SIGNOFF PASS, 31 checks, recorded in ``runs/signoff.csv``
                            (setup 0.347488 ns in place of 0.34748, wire length 2.45585e+06 um
                            in place of 2.45583e+06; the other 18 rows unchanged). 42 nets
                            rerouted.
``eco2_checks_metal4``      Flat timing of ``eco2_metal4`` with the tile of release 1.2: 33 of 33
                            rows, setup +0.316 ns, hold +0.079 ns, and the worst paths through
                            the 14 cells of the change reported apart (below).
==========================  ===================================================================

The tries ``eco2_keep_wires`` to ``eco2_net_layers_metal3`` ran from scratch copies of the
stage that were not kept; their nets were counted by comparing each net's wiring in the DEF
with that of release 1.2.

Connections found by the stage
------------------------------

================================  ========================  ===================  =========  ========
pin                               net                       kind                 sinks      distance
================================  ========================  ===================  =========  ========
``spare_c09_sdfrbp_0/CLK``        ``clknet_leaf_45_hclk``   ``hclk`` leaf        6 to 7     26.04 um
``spare_c09_sdfrbp_0/RESET_B``    ``net45041``              AHB-Lite reset       6 to 7     26.04 um
``spare_c09_sdfrbp_0/SCE``        ``net41852``              scan enable          7 to 8     26.04 um
``spare_c09_sdfrbp_1/CLK``        ``clknet_leaf_32_hclk``   ``hclk`` leaf        6 to 7     101.70 um
``spare_c09_sdfrbp_1/RESET_B``    ``net45031``              AHB-Lite reset       7 to 8     101.70 um
``spare_c09_sdfrbp_1/SCE``        ``net41789``              scan enable          7 to 8     132.90 um
================================  ========================  ===================  =========  ========

The distance is from the spare flop to the nearest released flop on that net.
The second flop stands 76 um north of the first, where the cluster's rows left room, so its
nearest leaf with room is 102 um away. Ties 0, 1, 5 and 6 of ``spare_c09`` keep their nets
with no load.

Masks
-----

Run ``eco2_layers_probe2`` (sign-off's ``frozen`` with every layer listed, on the stage as it
stands) counts the nets whose wires or vias changed on each layer; ``eco2_layers_probe`` did
the same on the first layout (``537f0089...``):

===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
run              Metal1  Via1    Metal2  Via2    Metal3  Via3    Metal4  Via4    Metal5  Cont, Top*
===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
first layout     29      29      41      40      40      21      21      7       7       0
``eco2_metal4``  26      26      41      39      40      22      22      0       0       0
===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========

So seven masks change: Metal1 to Metal4 and Via1 to Via3. The wires removed from
``net6509``, ``eco1_net_39`` and the ties ``spare_c09_tie_5`` and ``spare_c09_tie_6`` lie on
Metal4, so no route could keep Metal4 and Via3 unchanged.

Timing and figures
------------------

=====================  ====================  ====================
figure                 release 1.2           release 1.3
=====================  ====================  ====================
setup, every corner    +0.347 ns             +0.347 ns
hold, every corner     +0.132 ns             +0.132 ns
least hold, new paths  --                    +0.144 ns (fast, ``S`` to ``E`` scan path)
least setup, new       --                    +4.907 ns (slow, ``access_index[0]`` to
paths                                        ``ahb_hrdata[2]``)
power, typical         219.11 mW             219.12 mW
cells added            1,288                 0
cells removed, moved,  0                     0
resized
nets rerouted          786                   42 (goal at most 150)
masks changed          --                    7: Metal1 to Metal4, Via1 to Via3
=====================  ====================  ====================

Release 1.3's figures are those of ``eco2_metal4_signoff`` and, for the new paths, of
``eco2_checks_metal4`` (flat timing, paths that leave an output of one of the 14 cells of the
change or end at one of their inputs other than a clock pin, in each mode at both corners).
The worst paths of the top are those of release 1.2. The first layout's sign-off gave the
same slacks, 41 nets rerouted and 219.12 mW; its least hold on a new path, +0.146 ns on the
same scan path, came from a session that was not kept.

What failed or was not run
--------------------------

* The first connection list named ``_17141_`` for the crossing's ``done``, which is
  ``req & ~(ack_seen & engaged_seen)``. The stage's own check of each released net compares
  its driver's name, not its function, so only sign-off's equivalence caught it.
* The stage's early slack prints were without parasitics (-0.28 ns hold) and were dropped.
* The first layouts could not keep the masks below Metal5; the third try
  (``eco2_metal4``) did. Metal4 and Via3 cannot be held, since wires that the stage must
  remove lie on Metal4.
