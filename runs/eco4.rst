ECO 4 stage, fill and sign-off
==============================

Release 1.5 gated each handshake's ``done`` with ``core_live``, which the core reset clears
at once. ``done`` was the next-state term of ``busy`` and ``req``, the set of
``IRQ_STATUS.COMMIT_DONE`` and the load term of ``tilt_data_read``, so a fall of ``rst_n`` in
the one ``hclk`` cycle in which ``done`` was 1 reached all of those flops unsynchronized. ECO 4
makes ``busy`` the one flop that takes the gated end and lets the others act on its fall
(`ECO 4 <../doc/eco4.rst>`__).

The form was chosen against the bench of release 1.5. ``commit_core_reset`` lets ``rst_n``
fall up to 0.25 ``hclk`` cycles before the edge at which the busy bit falls and requires the
bit to stay 1, so whatever decides the end must sample at that edge and the bits that the host
reads must follow it in the same cycle. A separate decision flop ahead of ``busy`` would have
needed the busy bit masked at every load of ``busy``. The tilt crossing's ``busy`` net carries
Metal5 wires, which a rerouted net would lose, so ``busy`` itself takes the decision and keeps
its net.

A review of the second stage (`Design review <../doc/design_review.rst>`__, Review of ECO 4) ran a randomized
simulation of the crossing with a model of the ``clk`` side and random ``rst_n`` pulses. After
a short pulse the request could fall on a stale acknowledge and rise again on an
``engaged_seen`` that the reset had cleared for a moment, so the ``clk`` side took a commit a
third time after ``COMMIT_BUSY`` fell (E4-1, E4-2). The request now rises again only with
``live_seen``, the core reset's copy seen high through two more flops. Over 80 runs of each
crossing (five ``clk`` periods from 5.8 to 7.3 ns, eight seeds, with and without polling):

======================================  ==============  ==========  =================
form                                    crossing        stale end   take after end
======================================  ==============  ==========  =================
release 1.5                             commit, tilt    0, 0        0, 0
second stage                            commit, tilt    4, 0        756, 0
request falling one edge after busy     commit, tilt    16, 14      347, 276
as it stands, with ``live_seen``        commit, tilt    0, 0        0, 0
======================================  ==============  ==========  =================

The third form moved the request's fall to the edge after ``busy`` fell; it left the request
high for a cycle after the end, and was dropped before layout.

The stage ``eco4`` (``make -f flow/Makefile eco4-routed``, four threads) starts from the
routed top of release 1.5 (GDS ``812b1badfad928fc6be61ce8e1a74e24``). A run of the stage, the
finish and the GDS merge takes about 30 s, and the fill of the changed top (``fill-eco4``)
about 100 s.

Runs
----

==========================  ===================================================================
run                         what it showed
==========================  ===================================================================
``bench_eco4_first``        The first patched copy's lock, design, bench and coverage: 16 of
                            16 runs, ``commit_core_reset`` included, lines 99.8% and branches
                            98.8%. Stopped during mutants, which the sign-off runs again.
``eco4_stage_first``        33 connections. The six renamed nets were counted as new and kept
                            to Metal2-Metal4, and the tilt crossing's ``busy`` net, which gained
                            the new flop's D, lost its Metal5 wires. The reset of the commit
                            flop went to ``net50932``, which has Metal5 wires too.
``eco4_stage_second``       Nets renamed after routing, nets with wires above Metal4 refused
                            as changed nets and as found nets, and the tilt flop's D from an
                            inverter on ``~busy``. 35 connections, 35 nets routed, 15
                            cleared, no cell added, removed, moved or resized; GDS
                            ``111b5012d4608cc9d5cbe0bd7e8f5c61``. Every own check and its
                            ``-bad`` twin passed, and the whole sign-off gave SIGNOFF PASS
                            (47 nets rerouted, setup +0.347 ns, hold +0.132 ns). The review
                            found E4-1 on this form.
``eco4_stage``              The stage as it stands, with ``live_seen``: its set-term gate
                            tried ``~settled`` first, which the stage refused since that net
                            has Metal5 wires, and takes ``~busy`` instead. 69 connections, 58
                            nets routed, 25 cleared, 15 new, 6 renamed, 0 router and antenna
                            violations, no cell added, removed, moved or resized; every wire
                            above Metal4 of the 5,102 nets that have one equals release 1.5's;
                            GDS ``883d71674c0b5ee659f1e50335756d50``, filled
                            ``dd058a5fdaba2931c74f9e5aea0ac69b``.
``bench_eco4``              Lock, design, bench, coverage and mutants of the copy as it
                            stands: 16 of 16 runs, mutants 96.7% and 100%.
``eco4_checks``             Every own check of release 1.6 and its ``-bad`` twin on
                            ``eco4_stage`` (below).
``crossing_sim``            The project's bench of the crossing (``tests/crossing``), 42 runs
                            each: releases 1.5 and 1.6 pass every run; the copy of 1.6 without
                            ``live_seen`` fails 12, with 386 takes after the end and 6 stale
                            ends.
``eco4_layers_probe``       A copy of the configuration with every layer in ``layers``, run
                            for ``frozen`` alone: seven masks change (below).
``signoff_eco4``            The whole sign-off of ``signoff/vsc_top_eco4.toml`` with
                            ``--record`` at ``-j 8`` on ``eco4_stage``: SIGNOFF PASS (below).
==========================  ===================================================================

Connections found by the stage
------------------------------

==============================  =========================  ===============  =========
pin                             net                        kind             distance
==============================  =========================  ===============  =========
``spare_c02_sdfrbp_1/CLK``      ``clknet_leaf_68_hclk``    ``hclk`` leaf    107.10 um
``spare_c02_sdfrbp_1/RESET_B``  ``net53067``               ``ahb_hresetn``  56.70 um
``spare_c02_sdfrbp_1/SCE``      ``net50955``               scan enable      45.60 um
``spare_c01_sdfrbp_0/CLK``      ``clknet_leaf_68_hclk``    ``hclk`` leaf    213.48 um
``spare_c01_sdfrbp_0/RESET_B``  ``net53067``               ``ahb_hresetn``  102.60 um
``spare_c01_sdfrbp_0/SCE``      ``net50961``               scan enable      72.00 um
``spare_c01_sdfrbp_1/CLK``      ``clknet_leaf_56_hclk``    ``hclk`` leaf    268.86 um
``spare_c01_sdfrbp_1/RESET_B``  ``net53067``               ``ahb_hresetn``  162.12 um
``spare_c01_sdfrbp_1/SCE``      ``net50961``               scan enable      131.52 um
``spare_c15_sdfrbp_0/CLK``      ``clknet_leaf_9_hclk``     ``hclk`` leaf    101.64 um
``spare_c15_sdfrbp_0/RESET_B``  ``net45027``               ``ahb_hresetn``  133.74 um
``spare_c15_sdfrbp_0/SCE``      ``net40789``               scan enable      106.02 um
``spare_c23_sdfrbp_1/CLK``      ``clknet_leaf_2_hclk``     ``hclk`` leaf    164.40 um
``spare_c23_sdfrbp_1/RESET_B``  ``net45062``               ``ahb_hresetn``  91.32 um
``spare_c23_sdfrbp_1/SCE``      ``net40790``               scan enable      190.92 um
``spare_c23_sdfrbp_0/CLK``      ``clknet_leaf_2_hclk``     ``hclk`` leaf    155.52 um
``spare_c23_sdfrbp_0/RESET_B``  ``net45062``               ``ahb_hresetn``  82.44 um
``spare_c23_sdfrbp_0/SCE``      ``net40790``               scan enable      182.04 um
==============================  =========================  ===============  =========

The distance is from the spare cell to the nearest released cell on that net
(``build/eco4/flow/eco4_record.txt``).

Masks
-----

Run ``eco4_layers_probe`` counts the nets whose wires or vias changed on each layer against
release 1.5:

======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
Metal1  Via1    Metal2  Via2    Metal3  Via3    Metal4  Via4    Metal5  Cont, Top*
======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
37      37      63      60      60      38      39      0       0       0
======  ======  ======  ======  ======  ======  ======  ======  ======  ===========

Own checks
----------

Each on ``eco4_stage``, and each ``-bad`` twin passed, that is, its check failed on the
planted input:

=========================  ====================================================================
check                      result
=========================  ====================================================================
``reset-paths-eco4``       PASS on the synthesized top (6,241 registers, 797 cleared by
                           ``rst_n``, 611 ``hclk`` registers that it does not clear, 16
                           synchronizer first stages) and on the routed top; 0 paths
``reset-paths-eco3-bad``   both netlists of release 1.5 fail with exactly their 37 paths, each
                           from its crossing's ``core_live``: ``busy``, ``req``,
                           ``irq_status[2]`` and ``tilt_data_read[0]`` to ``[31]``
``reset-paths-eco2``       PASS on both netlists of release 1.4's top, 0 paths
``flat-timing-eco4``       33 of 33 rows; setup +0.316 ns (slow, ``func``), hold +0.079 ns
                           (fast), as in release 1.5; 260 spare flops with their clock tied
                           low, six fewer than in release 1.5
``scan-sim-top-eco4``      SCAN PASS; chain 7 619 to 625 flops, both runs of three flops at
                           their insertion points, every other chain as in release 1.5
``xcheck-eco4``            XCHECK PASS, 400 ``clk`` and 160 ``hclk`` cycles
``xcheck-eco4-resets``     PASS with ``ahb_hresetn`` alone and ``rst_n`` alone; with both
                           ``busy_last`` flops' resets cut, ``ahb_irq`` is unknown at the
                           first commit
``floorplan-check-eco4``   figures equal to release 1.5's
``equivalence-eco4``       EQUIVALENT (exit 0) in both steps, the six new flops paired by name
                           with their registers and the two busy flops with ``u_busy_sync.q``;
                           the unpaired registers are the 100 spare flops and 4 lockup latches
``fill-check-eco4``        PASS, 0 faults
=========================  ====================================================================

Paths through the twelve cells of the change, from the flat timing:

==============  ====================================================================
session         worst path through the change
==============  ====================================================================
func, slow      setup +6.305 ns, ``u_regfile.u_commit_crossing.busy`` through
                ``spare_c10_a21oi_0`` to ``ahb_hrdata[2]``; hold +0.453 ns,
                ``u_regfile.u_snapshot_crossing.snapshot[30]`` to ``spare_c15_sdfrbp_0``
                (scan input)
func, fast      setup +8.009 ns on the same path; hold +0.146 ns on the same path
shift           setup +23.023 ns (slow) from ``scan_en``; hold as in ``func``
==============  ====================================================================

Sign-off
--------

Run ``signoff_eco4`` took 30 minutes, DRC with the kit's density rules over the filled block
1,768 s of them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 126 s
   PASS  slack        48 of 48 items passed, 174 s
   PASS  crossings    11 of 11 items passed, 185 s
   PASS  frozen       12 of 12 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS vsc_top_eco4: 31 passed; not applicable: rebuilt, faults, record

=======================  ======================  ======================
figure                   release 1.5             release 1.6
=======================  ======================  ======================
setup, hold              +0.347 ns, +0.132 ns    +0.347 ns, +0.132 ns
nets rerouted            75                      71 (goal 100)
cells changed            0                       0
power, typical           219.14 mW               219.17 mW
mutants (all, control)   96.7%, 100%             96.7%, 100%
=======================  ======================  ======================

Not checked
-----------

* How long the busy flops take to resolve after sampling ``ending`` as it falls was not
  simulated or timed beyond the slack of the paths through the change.
* No simulation of a routed netlist places ``rst_n`` in the last ``hclk`` cycle of a
  handshake, and none makes a tilt access.
* The routed reset-path check and the routed proof take the two busy flops, which keep their
  names of release 1.5 in the layout, as ``u_busy_sync.q`` by a name list.
* ``ahb_irq`` might glitch low for a moment at the edge after ``COMMIT_DONE`` is set, where
  ``busy_last`` falls at one input of ``spare_c10_a21oi_0`` and ``irq_status[2]`` rises at
  another. At the slow corner the rise arrives 0.14 ns first (review of the second stage); the
  fast corner was not timed.
