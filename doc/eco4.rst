ECO 4: the handshakes' end in a core reset
==========================================

ECO 4 mends the reset mend of release 1.5 and is released as 1.6. In release 1.5 the core
reset's ``hclk`` copy cut each handshake's ``done`` at once, so a fall of ``rst_n`` in the
cycle in which ``done`` was 1 reached ``busy``, ``req``, ``IRQ_STATUS.COMMIT_DONE`` and, for
a tilt read, the 32 flops of ``TILT_DATA`` through no synchronizer (:doc:`design_review`,
E3-1). In release 1.6 one flop decides the end of each access and every other flop acts on
that flop. As in release 1.5, an access that the ``clk`` domain takes just before ``rst_n``
falls waits through the reset and completes after the release. The change is made in metal
alone on the top's spare cells, from the routed top of release 1.5, and the top is filled
again as in release 1.4 (:doc:`fill`). The tile is that of release 1.4, filled.

RTL change
----------

The patch ``eco/eco4/1_rtl.patch`` applies after the patches of ECO 1 to ECO 3 to a copy
under ``build/eco4/src`` (``make eco4-src``). It adds the wrapper ``vsc_sync_single`` and
changes ``vsc_commit_crossing``, whose two instances are the commit and the tilt crossing,
and ``vsc_regfile``:

=======================  ====================================================================
signal                   release 1.6
=======================  ====================================================================
``core_live``            output of ``u_live_sync``, a ``vsc_reset_sync`` on ``hclk`` cleared by
                         the crossing's ``rst_n``; its scan bypass is tied off, because it
                         gates data and clears no flop
``finished``             ``req & ack_seen & engaged_seen``, all ``hclk`` flops
``ending``               ``finished & core_live``
``busy``                 ``u_busy_sync.q``, a ``vsc_sync_single`` that takes
                         ``~ending & (start | busy)``; the only flop that takes ``ending``
``live_seen``            ``core_live`` through ``u_live_seen_sync``, a ``vsc_sync`` on ``hclk``
``req``                  falls on ``finished``; rises on
                         ``busy & ~engaged_seen & settled & live_seen``
``busy_last``            ``busy`` one ``hclk`` cycle later (new register)
``done``                 ``busy_last & ~busy``, high in the cycle after the edge at which
                         ``busy`` fell
``irq_now``              ``irq_status | {commit_done, 2'b00}``; read as IRQ_STATUS, taken into
                         ``ahb_irq`` and into ``irq_status`` at the next edge
``tilt_data_read``       loads ``tilt_read_data`` on the tilt crossing's ``done`` for a read
=======================  ====================================================================

``busy`` and ``COMMIT_DONE`` as read change at the same edges as in release 1.5, and
``TILT_DATA`` loads one ``hclk`` edge later, so every read that follows a read of
``TILT_BUSY`` = 0 returns the new entry (interface, Tilt table). If the clk side is in reset
or has just left it, ``ending`` stays 0 while ``finished`` is 1: ``req`` falls, ``busy``
stays, and ``req`` rises again once ``engaged_seen`` has fallen and ``live_seen`` has risen,
so the clk side takes the held access after the release. ``live_seen`` rises two ``hclk``
edges after ``core_live``, when ``engaged_seen`` no longer holds values from the reset. Without
it the request could rise again on an ``engaged_seen`` that the reset had cleared for a
moment, while the clk side took the access once more on the old request, and a third take
could then come after ``busy`` had fallen. Where a short pulse of ``rst_n`` lets the clk side
take the access before ``req`` falls, it is taken once more with the same held data after the
release, which the core reset has cleared anyway.

The busy flop resolves within an ``hclk`` period less the paths that start at it. At the
slow corner the worst of them, from the commit ``busy`` to ``ahb_hrdata[2]`` against its
output budget, has 6.3 ns of slack in the flat timing.

Synthesis of the patched copy gives 6,241 registers. ``busy_last`` and the two flops of
``u_live_seen_sync`` in each crossing are new, ``u_live_sync.stage1`` and ``stage2`` are the
registers of release 1.5's ``core_live_stage`` and ``core_live``, and ``u_busy_sync.q`` is
``busy``.

Logic
-----

The change is mapped onto nets of release 1.5 so that each register's next state equals that
of the synthesized copy:

=====================  =====================================================  ==========================
part                   function in the layout                                 nets of release 1.5
=====================  =====================================================  ==========================
commit ``req``         the OR that keeps ``req`` takes ``u_ack_sync.q`` in     ``_43579_``, ``_53924_``,
                       place of ``ack_seen & core_live``; the NOR that gives  ``_27310_``
                       ``ending`` keeps the gated acknowledge; the set term's
                       ``~busy`` becomes ``~busy | ~live_seen``
commit ``busy_last``   a spare flop on ``busy``                                ``u_regfile.u_commit_
                                                                              crossing.busy``
``COMMIT_DONE``        ``~irq_now`` = ``~(busy_last & ~busy | irq_status)``   ``_27310_`` (``~busy``),
                       replaces the flop's ``Q_N`` at its three loads; the    ``eco2_commit_done_n``,
                       end's own set becomes a tie low                        ``_17143_``
tilt ``req``           the NAND3 of the acknowledge takes ``u_ack_sync.q``,   ``_24487_``, ``_53904_``,
                       so it gives ``~finished``; the set term's ``~busy``     ``_27458_``
                       becomes ``~busy | ~live_seen``
``live_seen``          two spare flops on each crossing's ``core_live``       ``core_live`` of each
                                                                              crossing
tilt ``busy``          its hold term takes ``~finished | ~core_live`` from    ``_51551_``, ``Q_N`` of
                       an OR on ``core_live``'s ``Q_N``                       ``u_live_sync.stage2``
tilt ``busy_last``     a spare flop on ``busy``, taken from ``~busy`` through ``_27458_``
                       an inverter, because ``busy``'s own net has Metal5
                       wires
``TILT_DATA``          the load term takes ``~(busy_last & ~busy)``           ``_50927_``
=====================  =====================================================  ==========================

Spare cells
-----------

======================  ==============  ===============================================
spare cell              cell            use
======================  ==============  ===============================================
``spare_c02_sdfrbp_1``  ``sdfrbp_1``    ``u_regfile.u_commit_crossing.busy_last``
``spare_c01_sdfrbp_0``  ``sdfrbp_1``    ``u_regfile.u_commit_crossing.u_live_seen_sync.stage1``
``spare_c01_sdfrbp_1``  ``sdfrbp_1``    ``u_regfile.u_commit_crossing.u_live_seen_sync.q``
``spare_c08_or2_0``     ``or2_2``       commit ``~busy | ~live_seen``
``spare_c10_a21oi_0``   ``a21oi_2``     ``~irq_now`` bit 2
``spare_c15_sdfrbp_0``  ``sdfrbp_1``    ``u_regfile.u_tilt_crossing.busy_last``
``spare_c23_sdfrbp_1``  ``sdfrbp_1``    ``u_regfile.u_tilt_crossing.u_live_seen_sync.stage1``
``spare_c23_sdfrbp_0``  ``sdfrbp_1``    ``u_regfile.u_tilt_crossing.u_live_seen_sync.q``
``spare_c15_or2_0``     ``or2_2``       tilt ``~busy | ~live_seen``
``spare_c22_inv_0``     ``inv_4``       tilt ``busy`` from ``~busy``
``spare_c22_or2_0``     ``or2_2``       tilt ``~ending``
``spare_c22_nand2_0``   ``nand2_2``     tilt ``~done``
``spare_c09_a21oi_0``,  used by ECO 2   ``~irq_now`` in place of ``~irq_status[2]``; the
``_nor2_0``,                            OR's set input tied low
``_o21ai_0``,
``_or2_0``
``spare_c22_sdfrbp_1``  used by ECO 3   its ``Q_N`` gives ``~core_live``
======================  ==============  ===============================================

The change takes 69 connections. ``flow/vsc_top/eco4_connections.csv`` lists every pin that
it joins, with the pin that drives each net of release 1.5, which the stage checks before it
changes anything. ``doc/spares/vsc_top_spares_1_6.csv`` marks the 35 spares that ECO 2 to
ECO 4 use (written by ``flow/scripts/eco4_spares.py``). Each new flop's clock pin goes to
the nearest ``hclk`` leaf with room, its reset to the nearest ``ahb_hresetn`` net and its
scan enable to the nearest scan enable net, among those of the register file's AHB-Lite
registers and the handshakes' ``hclk`` flops, and only to nets without wires above Metal4:

======================  =========================  ============  =============
flop                    clock leaf                 reset         scan enable
======================  =========================  ============  =============
``spare_c02_sdfrbp_1``  ``clknet_leaf_68_hclk``,   ``net53067``, ``net50955``,
                        107 um                     57 um         46 um
``spare_c01_sdfrbp_0``  ``clknet_leaf_68_hclk``,   ``net53067``, ``net50961``,
                        213 um                     103 um        72 um
``spare_c01_sdfrbp_1``  ``clknet_leaf_56_hclk``,   ``net53067``, ``net50961``,
                        269 um                     162 um        132 um
``spare_c15_sdfrbp_0``  ``clknet_leaf_9_hclk``,    ``net45027``, ``net40789``,
                        102 um                     134 um        106 um
``spare_c23_sdfrbp_1``  ``clknet_leaf_2_hclk``,    ``net45062``, ``net40790``,
                        164 um                     91 um         191 um
``spare_c23_sdfrbp_0``  ``clknet_leaf_2_hclk``,    ``net45062``, ``net40790``,
                        156 um                     82 um         182 um
======================  =========================  ============  =============

.. image:: images/vsc_top_eco4.png
   :width: 420

The part of the top region that the change takes (x 100 to 650 um, y 50 to 620 um, run
``eco4_stage``): the spares and the released cells that the connection list names, with the
wires of every net on their pins. The south edge of the tilt table SRAM ``u_tilt_fwd`` runs
along the top. The tilt crossing and ``spare_c22`` stand at the upper left, ``spare_c23``
right of them, ``spare_c15`` below them, ``spare_c08`` at the left, the commit crossing,
``spare_c09`` and ``spare_c10`` at the lower right, and ``spare_c02`` and ``spare_c01`` at
the bottom.

The six nets of the two busy flops and of release 1.5's ``core_live`` flops take the names of
the synthesized registers' outputs (``flow/vsc_top/eco4_names.csv``).

Scan
~~~~

The six flops join the ``hclk`` chain (chain 7) in two runs of three: ``spare_c02_sdfrbp_1``,
``spare_c01_sdfrbp_0`` and ``spare_c01_sdfrbp_1`` after
``u_regfile.u_commit_crossing.data_held[53]``, and ``spare_c15_sdfrbp_0``,
``spare_c23_sdfrbp_1`` and ``spare_c23_sdfrbp_0`` after
``u_regfile.u_snapshot_crossing.snapshot[30]``. Chain 7 grows from 619 to 625 flops and every
other chain keeps its length and order.

Routing
~~~~~~~

The stage (``flow/scripts/eco4.tcl``) starts from the routed database of release 1.5 and
works as the ECO 3 stage does: a net that only gains pins keeps its wire, a net that loses a
pin is routed again, every changed net keeps to Metal2 to Metal4 (``ECO4_LAYERS``), and the
stage fails if a cell was added, removed, moved or resized. It also fails if a changed net has
wires above Metal4 in release 1.5, since those would be lost; ``flow/scripts/eco_upper_nets.py``
lists such nets from the starting DEF. ``settled``'s inverted net and the tilt ``busy`` net
carry Metal5, which is why the set term takes ``live_seen`` beside ``~busy`` and the tilt
``busy_last`` takes ``busy`` through an inverter. The change touches 58 nets: 15 new ones, 25
that lose a pin and are routed again, and 18 that only gain one. The sign-off's goal for
``nets_rerouted`` is 100, set before the first sign-off of the stage's first form (35 nets,
about one net moved aside for each routed net and the six renamed nets) and kept.

Masks
~~~~~

The change draws and removes wires on Metal1 to Metal4 and their vias Via1 to Via3. Via4,
Metal5, Cont and the layers above stay as in release 1.5, and the sign-off's ``[frozen]``
table holds them.

Fill and sign-off
-----------------

``make -f flow/Makefile fill-eco4`` runs the fill stage of release 1.4 on the changed top with
the same settings. ``signoff/vsc_top_eco4.toml`` includes the locked limits of the filled top
(``signoff/vsc_top_fill.limits.toml``), reads the filled tile of release 1.4 and the filled
stream of release 1.6, takes the synthesized patched copy as the reference for equivalence,
and runs the bench of release 1.5 with ECO 3's six runs. Its ``[frozen]`` table starts from
the routed top of release 1.5. The handshakes' ``u_live_sync`` flops are listed as reset
crossings from ``u_reset_sync.stage2``.

The project's reset-path check (``make reset-paths-eco4``) reads the synthesized and the
routed top and finds no path from a register that the core reset clears to the data pin of an
``hclk`` register that it does not clear, other than into a synchronizer's first stage. On
both netlists of release 1.5 it finds the 37 paths from the two ``core_live`` flops
(``make reset-paths-eco3-bad``).

The stage of release 1.5 and its patches stay in the tree and are built by ``make layout``
before this one, which starts from their result.
