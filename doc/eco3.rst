ECO 3: column, scan front and reset mends
=========================================

ECO 3 mends three faults of the top region of release 1.3 and is released as 1.5. The base
layers of release 1.3 are taken as taped out, so the change is made in metal alone on the
top's spare cells, and the top is filled again as in release 1.4 (:doc:`fill`). The tile is
that of release 1.4, filled, and the top's cells and their places, the outline, pins and
power grid stay as in release 1.3. No register or port is added to the specification: each
mend makes the block do what the specification and the interface already require.

=====================================  ==========================================================
fault of releases 1.0 to 1.4           mend
=====================================  ==========================================================
a gap's only or last member column     the column unit counts the cycle of the CORDIC's ``done``
is held back until the next gap        as busy, so the scheduler ends a gap only after its last
starts, and is then built from that    column has left the unit (specification, Column
gap's fans and settings                scheduler)
a sweep's first gap that is skipped    the scan front takes the first fan's angle at a sweep's
leaves the previous sweep's scan       first gap whether or not the gap is skipped
front (or its power-up value)          (specification, Gap membership)
a commit or tilt access taken by the   each handshake believes its acknowledge only while an
``clk`` domain just before ``rst_n``   ``hclk`` copy of the core reset is high, so the access
falls completes in the core reset and  waits through the reset and is taken again after it
is lost                                (interface, Resets)
=====================================  ==========================================================

RTL change
----------

The patch ``eco/eco3/1_rtl.patch`` applies after the patches of ECO 1 and ECO 2 to a copy
under ``build/eco3/src`` (``make eco3-src``), so ``rtl/`` and the earlier patches stay as
released. It changes three modules:

* ``vsc_column_unit``: ``idle`` also requires ``!cordic_done``. In the cycle of ``done`` the
  CORDIC's ``busy`` is already low and ``angle_full`` not yet set.
* ``vsc_column_scheduler``: in ``GAP_CHECK``, ``front`` takes ``angle_b`` when the gap lies
  beyond the front and ``front_now`` otherwise. ``front_now`` is the first fan's angle for a
  sweep's first gap and ``front`` for any later gap, so only a skipped first gap changes the
  front it leaves.
* ``vsc_commit_crossing``: two ``hclk`` flops, cleared at once by the crossing's ``rst_n``
  (the core reset after its synchronizer) and released by a constant 1 through both, give
  ``core_live``, and ``done`` becomes ``req & ack_seen & engaged_seen & core_live``. The
  commit and tilt crossings are both instances of the module.

Synthesis of the patched copy adds four registers, ``core_live_stage`` and ``core_live`` in
``u_regfile.u_commit_crossing`` and ``u_regfile.u_tilt_crossing``. In the layout they are
spare flops that keep their spare names, and their output nets take the names of the
synthesized registers' outputs so that a proof can pair them by net.

Logic
-----

The change is mapped onto nets of release 1.3 so that each register's next state equals that
of the synthesized copy:

=====================  ======================================================  =========================
mend                   function in the layout                                  nets of release 1.3
=====================  ======================================================  =========================
column unit            the idle term's input ``_27149_`` becomes               ``_27149_``, done flop
                       ``done ? 1 : _27149_``, which adds ``done`` to the      ``Q_N``
                       OR that ends in ``_53588_``
scan front             the first-fan select of the 16 front multiplexers is    ``_21756_`` and
                       ``first_gap & GAP_CHECK``, and each front register's    ``_09049_`` (the state
                       hold input takes the selected front in place of         decode), the first gap
                       ``front``                                               flop's ``Q_N``, the 16
                                                                               front inverters
handshakes             ``ack_seen & core_live`` replaces ``ack_seen`` at its   ``u_ack_sync.q`` of
                       loads, which is ``done`` with ``core_live``             either crossing
=====================  ======================================================  =========================

Outside ``GAP_CHECK`` the selected front is ``front`` itself, so the front registers hold.
In ``GAP_CHECK`` the multiplexers give ``front_now`` as before, and only the comparison with
``angle_b`` and the ``th_lo`` and ``th_hi`` registers read them there. The first gap flop's
own hold path takes its ``Q_N`` in place of the multiplexers' inverted select, so the flop
keeps its value outside ``GAP_CHECK``.

Spare cells
-----------

Each mend takes the cluster nearest its logic. The scan front's select needs ``GAP_CHECK``
350 um from the state register, where the released decode reaches it through a weak gate and
a buffer, so the decode is made again in ``spare_c16``, 80 um from the state register, and
its stronger gate drives the wire to ``spare_c14``. That keeps the new select path as fast as
the released paths that bound the top (setup +0.347 ns at sign-off).


======================  ==============  ===============================================
spare cell              cell            use
======================  ==============  ===============================================
``spare_c03_mux2_0``    ``mux2_2``      column unit, ``done ? 1 : _27149_``
``spare_c16_nand2_0``   ``nand2_2``     scan front, ``~GAP_CHECK`` beside the state register
``spare_c14_nor2_0``    ``nor2_2``      scan front, ``first_gap & GAP_CHECK``
``spare_c08_sdfrbp_0``  ``sdfrbp_1``    ``u_regfile.u_commit_crossing.core_live_stage``
``spare_c08_sdfrbp_1``  ``sdfrbp_1``    ``u_regfile.u_commit_crossing.core_live``
``spare_c08_and2_0``    ``and2_2``      commit handshake, ``ack_seen & core_live``
``spare_c22_sdfrbp_0``  ``sdfrbp_1``    ``u_regfile.u_tilt_crossing.core_live_stage``
``spare_c22_sdfrbp_1``  ``sdfrbp_1``    ``u_regfile.u_tilt_crossing.core_live``
``spare_c22_and2_0``    ``and2_2``      tilt handshake, ``ack_seen & core_live``
======================  ==============  ===============================================

The change takes five gates and four flops in 71 connections. ``flow/vsc_top/eco3_connections.csv`` lists
every pin that it joins, with the pin that drives each net of release 1.3, which the stage
checks before it changes anything. ``doc/spares/vsc_top_spares_1_5.csv`` marks the 22
spares that ECO 2 and ECO 3 use (written by ``flow/scripts/eco3_spares.py``).

Each new flop's clock pin goes to the nearest ``hclk`` leaf with room and its scan enable
to the nearest scan enable net with room, both among the nets of the register file's
AHB-Lite registers as in ECO 2. Its reset goes to the nearest core reset net with room among
the resets of the handshakes' ``clk``-side flops, and the first flop's D to the nearest
tie-high net. A net has room while it drives fewer than eight sinks. The stage chose these
nets (the distance is from the spare flop to the nearest released cell on the net):

======================  =========================  =============  ===============  ===========
flop                    clock leaf                 reset          scan enable      D
======================  =========================  =============  ===============  ===========
``spare_c08_sdfrbp_0``  ``clknet_leaf_44_hclk``,   ``net43417``,  ``net50961``,    ``net4947``,
                        195 um                     149 um         123 um           42 um
``spare_c08_sdfrbp_1``  ``clknet_leaf_48_hclk``,   ``net43417``,  ``net50961``,    --
                        155 um                     99 um          73 um
``spare_c22_sdfrbp_0``  ``clknet_leaf_4_hclk``,    ``net43823``,  ``net41836``,    ``net4225``,
                        128 um                     62 um          366 um           15 um
``spare_c22_sdfrbp_1``  ``clknet_leaf_4_hclk``,    ``net43823``,  ``net50961``,    --
                        122 um                     84 um          424 um
======================  =========================  =============  ===============  ===========

The leaves and scan enables near the register file's AHB-Lite registers are full, so the new
flops reach farther than ECO 2's did. The scan enable is held low in functional mode and
shifts at 25 MHz.

.. image:: images/vsc_top_eco3.png
   :width: 420

The part of the top region that the change takes (x 0 to 600 um, y 0 to 620 um, run
``eco3_stage``): the nine spares and the released cells that the connection list names,
with the wires of every net on their pins. ``spare_c14`` and the scheduler's front logic lie
at the left, ``spare_c16`` right of the middle, ``spare_c22`` and the tilt handshake at the
top, ``spare_c08`` and the commit handshake in the middle and ``spare_c03`` with the column
unit at the lower right.

Scan
~~~~

The four flops join the ``hclk`` chain (chain 7): ``spare_c08_sdfrbp_0`` and ``_1`` after
``u_regfile.u_commit_crossing.data_held[72]``, ahead of ``u_regfile.staging[158]``, and
``spare_c22_sdfrbp_0`` and ``_1`` after ``u_regfile.tilt_data_read[31]``, ahead of
``u_regfile.u_tilt_crossing.data_held[5]``. Chain 7 grows by four flops and every other
chain keeps its length and order. The buffer ``fanout42160``, whose input moves to the gated
select, also gave ``u_scheduler.front[9]`` its scan input on chain 5, so that pin moves to
the first gap flop's own output and chain 5 stays as released. In scan mode the core reset is the ``rst_n`` pin, which
the tester holds high while it shifts.

Reset assertion
~~~~~~~~~~~~~~~

The copy of the core reset cuts ``done`` as soon as ``rst_n`` falls, as the interface
requires, so a fall in the one ``hclk`` cycle in which ``done`` is 1 reaches several
``hclk`` flops that ``ahb_hresetn`` alone resets, through no synchronizer. An ``hclk`` edge
that comes 4.4 to 4.7 ns after the fall of ``rst_n`` (slow corner, commit side) can leave
``busy`` and ``req`` in disagreement or metastable (:doc:`design_review`, E3-1). Release
1.6 mends this (:doc:`eco4`).

Ties
~~~~

Every spare input was tied low through its cluster's tie cells. Eight tie cells are left
without loads (``spare_c08`` ties 5 and 6, ``spare_c22`` ties 5 and 6, and the four of
``spare_c09`` that ECO 2 left) and keep their nets with the driver alone, because sign-off
counts a cell with no pin joined as removed.

Routing
~~~~~~~

The stage (``flow/scripts/eco3.tcl``) starts from the routed database of release 1.3 and
works as the ECO 2 stage does. A net of release 1.3 that only gains pins keeps its wire. A
net that loses a pin has its wire removed and is routed again. Every net whose pins changed
keeps to Metal2 to Metal4 (``ECO3_LAYERS``) through the layout tool's command for a net's
layers, in a hook of ``tools/``. The stage fails if a cell was added, removed, moved or
resized.

The change touches 74 nets: 11 new ones, 35 that lose a pin and are routed again (the 16
front nets, the first gap, its inverted select and its buffered copy, the two ``ack_seen``
nets, ``_27149_``, the two scan nets before the new flops and 11 tie nets), and 28 that only
gain a pin (the 16 front inverters' outputs, the two terms of the state decode, three clock
leaves, two resets, two scan enables and three tie-high nets). Allowing, as in ECO 2, about one released net moved aside for each routed
net, the sign-off's goal for ``nets_rerouted``, set before the first sign-off, is 200.

Masks
~~~~~

The change draws and removes wires on Metal1 to Metal4 and their vias Via1 to Via3, seven
masks, the same seven as ECO 2. Via4, Metal5, Cont and the layers above Metal5 stay as in
release 1.3, and the sign-off's ``[frozen]`` table holds them. A net that carries Metal5 or
Via4 in release 1.3 would lose those wires when it is bounded to Metal4, so the connection
list joins no such net. Where the logic's own net has Metal5 wires, an equal one without
them is taken: the done flop's ``Q_N`` in place of ``done`` and ``busy``, the terms of the state decode in
place of the decode's output, and scan insertion points whose nets stay below Metal5.

Fill
----

``make -f flow/Makefile fill-eco3`` runs the fill stage of release 1.4 on the changed top
with the same settings, over the filled tile of release 1.4.

Sign-off
--------

``signoff/vsc_top_eco3.toml`` includes the locked limits of the filled top
(``signoff/vsc_top_fill.limits.toml``), reads the filled tile of release 1.4 by its views
and GDS and the filled stream of release 1.5, and takes the synthesized patched copy as the
reference for equivalence. Its bench adds ECO 3's six runs to the commit-done and threshold
runs. Its ``[frozen]`` table starts from the routed top of release 1.3 and keeps the ports,
pins, pin order, outline and base layers, and holds ``Cont``, ``Via4``, ``Metal5``,
``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2``. Its goals are 0 cells added,
removed, moved and resized, and at most 200 nets rerouted. The hclk copies of the core reset
are listed as reset crossings from ``u_reset_sync.stage2``.

The kit's extra DRC rules, which hold most of the fill's width and space rules, are left out
of the top's sign-off at this size. They ran once on the filled top of release 1.5
(``make drc-extra-eco3``).
