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
                            for ``frozen`` alone to measure the masks (below).
==========================  ===================================================================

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

Run ``eco2_layers_probe`` (sign-off's ``frozen`` with every layer listed) counts the nets
whose wires or vias changed on each layer:

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
layer    Metal1  Via1    Metal2  Via2    Metal3  Via3    Metal4  Via4    Metal5  Cont, Top*
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
nets     29      29      41      40      40      21      21      7       7       0
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========

So nine masks change: Metal1 to Metal5 and Via1 to Via4. The wires removed from
``eco1_net_1``, ``eco1_net_39`` and ``net6509`` lie on Metal4, so no route could keep Metal4
and Via3 unchanged; Metal5 and Via4 come from the seven nets listed in the plan, and the two
tries above did not remove them.

Timing and figures
------------------

=====================  ====================  ====================
figure                 release 1.2           release 1.3
=====================  ====================  ====================
setup, every corner    +0.347 ns             +0.347 ns
hold, every corner     +0.132 ns             +0.132 ns
least hold, new paths  --                    +0.146 ns (fast, ``S`` to ``E`` scan path)
power, typical         219.11 mW             219.12 mW
cells added            1,288                 0
cells removed, moved,  0                     0
resized
nets rerouted          786                   41 (goal at most 150)
=====================  ====================  ====================

The worst paths of the top are those of release 1.2; the new paths are ``hclk`` paths with
over 5 ns of setup slack at the slow corner.

What failed or was not run
--------------------------

* The first connection list named ``_17141_`` for the crossing's ``done``, which is
  ``req & ~(ack_seen & engaged_seen)``. The stage's own check of each released net compares
  its driver's name, not its function, so only sign-off's equivalence caught it.
* The stage's early slack prints were without parasitics (-0.28 ns hold) and were dropped.
* The masks could not be kept below Metal5.
