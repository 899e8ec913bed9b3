Integration
===========

``vsc_top`` is placed in a chip as one hard block of 4,659.84 x 1,341.90 um (6.25 mm2,
aspect 3.47) in IHP SG13G2 (layout run ``top_outline_aspect``). It contains the top region at
the west end and four ``vsc_tile`` copies in a row eastward, with 28 SRAMs in all, under an
empty band of 79.38 um along the north edge. It runs its core on ``clk`` at 150 MHz and its
AHB-Lite slave on ``hclk`` at 60 MHz. Both the tile and the block are signed off. The
block's sign-off run ``top_signoff_sixth`` gives ``SIGNOFF PASS vsc_top: 30 passed; not
applicable: frozen, rebuilt, faults, record``, and its figures equal those of the run before
it, ``top_signoff_fifth``, on the same layout, which the sections below quote. The ports and
their function are described in :doc:`interface` (section Ports).

Abstract
--------

The LEF (``vsc_top.lef``) is a ``CLASS BLOCK`` of the same size, with its origin at the
south-west corner. Signal pins are 0.2 x 1.0 um shapes at the die edge, on Metal4 on the south
and north edges and on Metal3 on the west edge. The east edge carries only the supply straps.
The spans below were read from the hand-off LEF and agree with the routed DEF. The north pins
stand on the die's north edge, 79.38 um above the core, and their wires cross the empty band.

======  =========  =======================  ======================================================
edge    layer      span (um)                pins
======  =========  =======================  ======================================================
south   Metal4     x 14.78 to 345.22        ``clk`` (x 14.78), ``hclk`` (34.94), ``rst_n`` (55.10),
                                            the 18 scan pins from x 66.62 and the 92 AHB-Lite pins
                                            from x 126.62
west    Metal3     y 728.18 to 806.92       ``motor_angle``, ``motor_dir``, ``motor_valid``
west    Metal3     y 928.52 to 1,013.14     ``beam_data``, ``beam_first``, ``beam_last``,
                                            ``beam_ready``, ``beam_valid``
north   Metal4     x 6.62 to 823.30         the 190 ``vs_`` pins
east    --         --                       none
======  =========  =======================  ======================================================

Every signal pin carries its antenna areas and ratios in the LEF for the chip's antenna check.
Within the block no net breaks an antenna rule.

Keep-outs
~~~~~~~~~

The LEF obstructs Metal1 to TopMetal2 over the whole outline, so no chip wire or strap can cross
the block, and the chip's router keeps its own spacing from the outline except at the pins. The
nearest shapes of the block to its outline were measured on the hand-off GDS with KLayout. On
each layer the drawn shapes within 30 um of the west, east and south edges and within 100 um
of the north edge were merged, every merged shape that touches one of the block's own pin
shapes on that layer was left out, and the gap from the edge to the nearest remaining shape is
given in um:

==========  ======  ======  ======  ======  ==============================
layer       west    east    south   north   least space in the kit (um)
==========  ======  ======  ======  ======  ==============================
NWell       4.56    4.56    5.43    83.16   0.62, 1.80 to another net
Activ       4.80    4.80    3.63    83.01   0.21
Metal1      4.80    4.80    3.56    82.94   0.18
Metal2      0.85    5.18    0.70    0.70    0.21
Metal3      0.82    5.14    0.32    0.32    0.21
Metal4      0.85    5.66    0.70    0.28    0.21
Metal5      0.82    6.22    0.32    0.32    0.21
TopMetal1   17.30   6.08    3.15    82.53   1.64
==========  ======  ======  ======  ======  ==============================

The band along the north edge holds no rows and no cells, so NWell, Activ, Metal1 and
TopMetal1 keep the core's margin plus the band's 79.38 um there. On Metal2 to Metal5 the north
column is set by the wires of the ``vs_`` nets themselves, in jogs and vias along the edge that
do not touch a pin shape on their own layer (the Metal4 figure is the wire of ``vs_wr_ready``,
which reaches its pin through Metal5). Apart from the ``vs_`` nets, three ``beam_data`` inputs
from the west edge are routed along the band, 7.6 um from the north edge at their nearest, and
six more nets reach at most 16 um into it.

Every gap is at least the layer's spacing rule, so the block needs no halo for spacing, and
chip shapes may stand at its outline. TopMetal2 reaches the west and east edges only at the
strap ends, which are pins. What the design does need is room for the chip's wires to reach
the 389 signal pins on the south, west and north edges, and the TopMetal2 strap ends on the
west and east edges. How wide that routing room must be was not measured. From release 1.4
the block comes filled (see Release 1.4).

Supply
~~~~~~

VDD and VSS are TopMetal2 straps 10.0 um wide at a pitch of 75.6 um that run the full length
of the die (16 VDD and 17 VSS straps). Each strap ends in a 2.0 x 10.0 um pin at x 0 and at
x 4,657.84, and the block must be fed at both ends of every strap. Over each tile the straps
join the tile's TopMetal1 supply pins.

The static drop allowed inside the block is 3% per rail, shared as 1.0% for the top's grid and
2.0% inside each tile (:doc:`specification`, section Power). The chip's grid must deliver the
supply to the strap ends with its own drop counted outside that share.

==================  =========  =================================================
level               limit      measured (static, typical power)
==================  =========  =================================================
top grid            1.0%       0.90% VDD, 0.85% VSS, fed at the 66 strap ends
each tile           2.0%       0.16% (VSS 1.91 mV, VDD 0.12%)
==================  =========  =================================================

The top's figure comes from sign-off with its sources at the two ends of every strap, 2 um
inside the die (run ``top_signoff_fifth``), and includes the tiles' currents drawn at their
pins. The worst drop lies in the middle of the die. With 4.0 um straps the same feed gave
1.81%, which is why the straps are 10.0 um wide. The tile's figure applies the supply over its
TopMetal1 pins, which the top's straps cross every 75.6 um. Fed at one end only, the drop
would exceed the top's share.

Clocks
------

``clk`` enters on the south edge at the south-west corner and runs east along a clock strip of
26.46 um below the tiles, one spine branch to the top region and one to each tile's ``clk``
pin. ``hclk`` enters 20.16 um east of it and clocks only the AHB-Lite side of the register
file. The two clocks are asynchronous. Every crossing between them lies inside the block, is a
four-phase handshake through two-flop synchronizers and is bounded by one period of the
receiving clock (:doc:`budgets`, section Clock domain crossings), so the chip may declare the
two clocks asynchronous.

The figures below come from the project's flat timing of the final layouts (layout run
``top_outline_aspect``), which times the top with the tiles as logic on sign-off's corners
(slow with RC max, fast with RC min).

=============================================  ==========  ===============  ===============
figure                                         limit       slow             fast
=============================================  ==========  ===============  ===============
insertion, ``clk`` pin to any flop or SRAM     5.1 ns      3.655 ns         1.556 ns
insertion with the late derate                 --          3.838 ns         1.634 ns
site mean, top region                          --          3.559 ns         1.520 ns
site mean, ``u_tile_0``                        --          3.597 ns         1.505 ns
site mean, ``u_tile_1``                        --          3.596 ns         1.504 ns
site mean, ``u_tile_2``                        --          3.594 ns         1.504 ns
site mean, ``u_tile_3``                        --          3.593 ns         1.503 ns
window of the five site means                  0.2 ns      0.038 ns         0.016 ns
registers from their site mean                 0.15 ns     0.103 ns         0.040 ns
skew between any two sinks                     0.8 ns      0.279 ns         0.131 ns
``hclk`` insertion, min / mean / max           --          0.57/0.58/0.59   0.27/0.29/0.30
=============================================  ==========  ===============  ===============

Mean arrival
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers of the block, not from
the clock pin. The constraint file gets it from ``at_mean_arrival`` of the sign-off helper,
which averages the arrival, midway between early and late, over every register clock pin of
the clock in the timing session (macros, clock gates and dividers left out) and returns the
register nearest that mean at every corner as a ``-reference_pin``. The mean therefore depends
on what the session sees as registers.

=============================================================  ========  ========  ========
session                                                        slow      typical   fast
=============================================================  ========  ========  ========
flat timing, all 15,676 ``clk`` flops (the block's mean)       3.582     --        1.510
flat timing, the top region's 5,592 ``clk`` flops              3.559     --        1.520
sign-off, tiles by their views (top's own flops)               3.546     2.231     1.516
``hclk``, 597 flops, sign-off                                  0.578     0.393     0.290
=============================================================  ========  ========  ========

(Figures in ns from the clock pin.) The flat timing rows are the plain means of the registers
that flat timing lists (layout run ``top_outline_aspect``), and the first equals the site means
of the table above weighted by their register counts. Flat timing ran no typical corner. The
sign-off rows come from run ``top_signoff_fifth``. In the block's own timing the tiles are
Liberty views and their flops are no registers, so the mean there is the top's own, 0.036 ns
earlier than the block's at the slow corner and 0.006 ns later at the fast one. The beam,
motor, store and AHB-Lite ports meet registers of the top region, and sign-off found those port
registers within 0.036 ns of the mean in ``func`` and 0.128 ns in ``shift``. The chip's clock
tree should treat the block's ``clk`` pin as a sink with the block's mean arrival as its
insertion delay, so that the chip's registers on these interfaces are clocked with the block's.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM's clock leads the registers that take its read data by 0 to 0.3 ns at every corner,
and the tree aims at 0.15 ns at the slow corner (:doc:`budgets`, section SRAM clock lead).
The lead is internal to the block and needs nothing from the chip. Flat timing (layout run
``top_outline_aspect``) measured these leads:

===============  ======================  ====================
SRAMs            slow                    fast
===============  ======================  ====================
top region (4)   0.159 to 0.198 ns       0.065 to 0.075 ns
each tile (6)    0.121 to 0.149 ns       0.050 to 0.070 ns
===============  ======================  ====================

Port timing
-----------

One constraint file (``flow/constraints/vsc_top.sdc``) serves both modes, selected by the
variable ``MODE``. ``func`` is the application. ``shift`` is scan at 40 ns on both clocks, in
which ``scan_en`` is free so that shift and capture paths are both timed.

====================  ================================  ================================
setting               ``func``                          ``shift``
====================  ================================  ================================
``clk`` period        6.666 ns                          40 ns
``hclk`` period       16.666 ns                         40 ns
uncertainty           0.2 ns setup, 0.05 ns hold        0.2 ns setup, 0.05 ns hold
derate                0.95 early, 1.05 late             0.95 early, 1.05 late
``scan_mode``         held at 0                         held at 1
``scan_en``           held at 0                         free
input driver          ``sg13g2_buf_4``                  ``sg13g2_buf_4``
output load           10 fF                             10 fF
====================  ================================  ================================

The budgets below are the surroundings' share of the period, counted from the mean arrival of
the port's clock. An input may change no earlier than the mean arrival plus the minimum, and
must be stable by the mean arrival plus the maximum. An output is stable at the pin the maximum
budget before the next edge's mean arrival, and holds its old value until the mean arrival plus
the minimum.

==============  ==============================================  =====  ========  =========  =====
interface       ports                                           clock  ``func``  ``shift``  min
                                                                       max       max
==============  ==============================================  =====  ========  =========  =====
beam            ``beam_*``, in and out                          clk    2.7       2.7        0.0
motor           ``motor_*``, in                                 clk    3.0       3.0        0.0
volume store    ``vs_*``, in and out                            clk    3.6       3.6        0.0
AHB-Lite        ``ahb_*`` with ``ahb_hresetn``, in and out      hclk   7.5       7.5        0.0
scan            ``scan_en``, ``scan_mode``, ``scan_in[6:0]``    clk    1.333     8.0        0.0
scan            ``scan_out[6:0]``                               clk    0.667     4.0        0.0
scan            ``scan_in[7]``                                  hclk   3.333     8.0        0.0
scan            ``scan_out[7]``                                 hclk   1.667     4.0        0.0
reset           ``rst_n``, bound without clock latency          --     6.666     40         --
==============  ==============================================  =====  ========  =========  =====

(Figures in ns.) Scan inputs take 20% of their clock's period and scan outputs 10%. Chain 7
is timed against ``hclk`` because it holds the ``hclk`` registers alone. ``rst_n`` is asserted
at any time and released through a two-flop synchronizer, so it is bounded to one ``clk``
period and has no hold check. Sign-off (run ``top_signoff_fifth``) met every budget in both
modes at all three corners, with a worst setup slack of +0.314 ns (from ``vs_rd_data_valid``,
slow) and a worst hold slack of +0.123 ns (fast).

Volume store
------------

The store must keep the rules of :doc:`interface` (section Volume store). In short, read data
returns in request order. A read accepted after a write to the same address returns the
written data, and the block itself never reads or writes an address twice in one sweep and
issues no read of a new sweep before the old sweep's writes are accepted. The store must accept
writes without waiting for read data to be taken, because the block holds back
``vs_rd_data_ready`` while its old-word queue is full and raises it only after its writes are
accepted. A store that keeps reads and writes in one in-order queue must therefore keep an
entry that a read cannot take, or accept a read only when it has room for its data. Otherwise
the block hangs. The store's controller must be reset by ``rst_n`` together with the block, so
that no read issued before a reset returns after it. Masked-off bytes of a write keep their old
value.

Every tile returns its result word exactly 31 cycles after dispatch (:doc:`specification`,
section Round trip), and the block issues the read of the old word at dispatch. A store that
accepts a read within 4 cycles and answers 16 to 26 cycles after acceptance therefore returns
every old word before its result, and every word is blended at once. With that store the
bench ``workload`` gave 5,465 voxels per 1,000 cycles. A slower or stalling store sends words
to the park queue and lowers the rate, but loses no word.

Resets
------

The two resets are independent (:doc:`interface`, section Resets, and :doc:`specification`,
section Clocks and reset).

=====================  ===============================================  ===============================
reset                  effect                                           first transfer after release
=====================  ===============================================  ===============================
``rst_n`` alone        Every ``clk`` register and the tiles return to   ``beam_ready``, ``vs_rd_valid``,
                       reset and work in flight is dropped. The         ``vs_wr_valid`` and
                       AHB-Lite side keeps its staging registers and    ``vs_rd_data_ready`` are low at
                       completes transfers. ``STATUS.CORE_RESET``       the first three ``clk`` edges
                       reads 1, and commits and tilt accesses wait      after release, so a beam, read,
                       until the core is out of reset. Settings must    write or read-data transfer can
                       be committed again.                              take place from the fourth.
``ahb_hresetn`` alone  The AHB-Lite side returns to reset. The ``clk``  The slave takes a transfer in
                       domain keeps running with its settings, and a    the first ``hclk`` cycle after
                       commit in flight is taken whole or not at all.   release.
both                   Each side as above.                              As above for each side.
=====================  ===============================================  ===============================

The motor sample of a fan presented while the core is still in reset is not specified, so the
chip should hold the motor inputs steady until that fan's first word is accepted.

Test
----

The block has full scan in both domains with the kit's scan flop, in eight chains from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 3 run east through the four tiles in series,
with a lockup latch at each tile's chain outputs, and return west through each tile's
feedthrough. Chains 4 to 7 are the top region's own, each ending in one lockup latch. No chain
mixes the two clocks. Every ``scan_out`` is gated by ``scan_mode`` and reads 0 in functional
mode.

=====  ======  =====  ==============
chain  clock   flops  lockup latches
=====  ======  =====  ==============
0      clk     2,520  4
1      clk     2,520  4
2      clk     2,520  4
3      clk     2,524  4
4      clk     1,864  1
5      clk     1,864  1
6      clk     1,864  1
7      hclk    597    1
=====  ======  =====  ==============

A lockup latch is open while its clock is low. It delays the last bit by half a cycle and adds
no cycle, so a chain shifts in as many cycles as it has flops, at most 2,524 (101 us at 40 ns).

``scan_mode`` is held at 1 through shift and capture and at 0 in functional use.
``scan_en`` is 1 for shift and 0 for capture. It also enables the clock gates, so gated clocks
run during shift. Both clocks run at 40 ns in ``shift``. The scan simulation drove ``hclk``
from ``clk``.

In ``scan_mode`` the test reset is ``rst_n`` itself. It replaces the synchronized core reset
in the top region and reaches each tile through its ``scan_rst_n`` feedthrough in place of the
station chain. ``ahb_hresetn`` resets the ``hclk`` registers directly in both modes. The tester
holds both resets high during shift (:doc:`verification`, section Scan shift simulation).

Every chain of the routed top shifts and captures in simulation (48,296 bits compared). Capture
is checked only for ``beam_data`` and two constants at the top, and stuck-at fault coverage has
not been measured.

Releases
--------

Release 1.1 is release 1.0 with ECO 1 (:doc:`eco1`). Only the top region changed: the
tiles, the outline, the pins, the power grid, the clock tree and every released cell's
place are those of release 1.0. At the registers, ECO 1 adds ``BLEND_T`` at offset 0x03C
(:doc:`interface`, section Register map), which release 1.0 answers with an ERROR. No
other register, port, timing budget or the round trip changed.

Release 1.2 is release 1.1 with spare cells in the base layers of both levels (:doc:`floorplan`,
section Spare cells). The function, ports, pins, outline, power grid, clock tree and every
released cell's place and master are those of release 1.1; only fill gave way, and the
router moved some released wires aside. The tile of release 1.2 has the same pins and
outline, and the top of release 1.2 holds four copies of it.

=====================  ===========================  =============================  ===========================
view                   ``build/handoff``            ``build/handoff_eco1``         ``build/handoff_spares``
=====================  ===========================  =============================  ===========================
``vsc_tile/*``         release 1.0                  release 1.0 (the same files)   release 1.2
``vsc_top/*``          release 1.0                  release 1.1                    release 1.2
spare lists            --                           --                             ``*_spares.csv`` in both
=====================  ===========================  =============================  ===========================

``make handoff`` writes the three folders and reads every view back. Read back in a
plain session, release 1.1's top gives setup +0.115 ns and hold +0.290 ns at the slow
corner and hold +0.057 ns at the fast one in ``func`` (release 1.0: +0.110, +0.312 and
+0.054 ns the same way), with all 389 pins in every corner's view. The figures in
the sections above are those of release 1.0. For release 1.1 the sign-off of the ECO top
(``signoff/vsc_top_eco1.toml``) gives its own figures, recorded in ``runs/signoff.csv``
and summarized in ``runs/eco1.rst``.

Read back the same way, release 1.2's top gives setup +0.094 ns and hold +0.288 ns at the
slow corner and hold +0.041 ns at the fast one in ``func``, with all 389 pins. Its sign-off
figures are in ``runs/spares.rst``.

Spare cells
~~~~~~~~~~~

The tile holds 20 clusters of spare cells and the top region 56, each of 16 cells with seven
``sg13g2_tielo`` cells of its own: two each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and
``sg13g2_inv_4``, one each of ``sg13g2_and2_2``, ``sg13g2_or2_2``, ``sg13g2_mux2_2``,
``sg13g2_xor2_1``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_buf_4`` and
``sg13g2_dlygate4sd3_1``, and two ``sg13g2_sdfrbp_1``. ``vsc_tile_spares.csv`` and
``vsc_top_spares.csv`` give each spare's level, name, cell and place (lower left corner, um),
and ``*_spare_clocks.csv`` the nearest clock leaf with room for each spare flop. The tile's
clusters stand in its three channels, seven, seven and six, in the rows at the edges of the
pin strips. Its southern part had no room, so a fix there runs its wires through a corridor.
The top's clusters stand on a 7 by 8 grid over the top region.

Every spare input is tied low through a tie net ``spare_cNN_tie_K`` that serves up to six
pins, each by one Via1 of its own, and every output is open. A metal-only change takes a
spare as follows:

* Remove the pin's Via1 on its tie net (and the tie net's stub to it), then wire the pin to
  its new net. The other pins on that tie stay tied.
* A spare flop's clock pin joins the leaf net that ``*_spare_clocks.csv`` names, as it
  stands: a leaf net with fewer than eight flops and nothing else, which carries the true
  clock. Do not add a buffer in front of it, because a buffer beside a leaf driver of the top
  (an inverter) clocks on the wrong edge, and one behind the leaf adds about 0.155 ns.
* A spare flop's reset pin joins the reset net of its neighbours. Its scan pins may stay
  tied, which keeps it off the chains.
* Time the change flat (both levels) and run its equivalence against the RTL of the fix.

No spare input toggles, so the spares add leakage alone: sign-off's power of the
``workload`` at the typical corner is 41.51 mW for the tile of release 1.2 (41.50 mW in
release 1.0) and 219.11 mW for the top (219.03 mW in release 1.1), run
``signoff_clean_1_2``.

Release 1.3
~~~~~~~~~~~

Release 1.3 is the top of release 1.2 with ECO 2 (:doc:`eco2`), made in metal alone, beside
the tile of release 1.2. Its base layers are those of release 1.2: every cell, fill
included, keeps its master and place, and the ports, pins, outline and power grid are
unchanged. At the registers, bit 2 of ``IRQ_STATUS`` (``COMMIT_DONE``, W1C) and of
``IRQ_ENABLE`` is new, and ``ahb_irq`` is the OR over bits 0 to 2 (:doc:`interface`, section
Commit-done interrupt). A driver written for release 1.2 that leaves ``IRQ_ENABLE`` bit 2
clear sees ``ahb_irq`` as before, but its IRQ_STATUS reads show bit 2 set after each commit,
so it must mask bit 2 where it compares the whole register.

===============================  ============================================================
view                             ``build/handoff_eco2``
===============================  ============================================================
``vsc_tile/*``                   release 1.2, the same files as in ``build/handoff_spares``
``vsc_top/*``                    release 1.3: GDS, netlist, LEF, Liberty at each corner,
                                 SPEF and SDC
``vsc_top/vsc_top_spares.csv``   release 1.2's spare list with a column ``used`` that marks
                                 the 14 spares of ECO 2 (also
                                 ``doc/spares/vsc_top_spares_1_3.csv``)
===============================  ============================================================

Against release 1.2 the change redraws Metal1 to Metal4 and Via1 to Via3, seven masks; Cont,
the front end, Via4, Metal5 and TopVia1 to TopMetal2 are unchanged (:doc:`eco2`, section
Masks). It uses
spare cells of two clusters of the top region:

======================  ================  ============================================
spare                   cell              use
======================  ================  ============================================
``spare_c09_sdfrbp_0``  ``sdfrbp_1``      ``IRQ_STATUS.COMMIT_DONE``
``spare_c09_sdfrbp_1``  ``sdfrbp_1``      ``IRQ_ENABLE.COMMIT_DONE``
``spare_c09_mux2_0``    ``mux2_2``        enable's next state
``spare_c09_a21oi_0``   ``a21oi_2``       status kept through a W1C write
``spare_c09_or2_0``     ``or2_2``         status's next state
``spare_c09_nor2_0``    ``nor2_2``        status and enable
``spare_c02_or2_0``     ``or2_2``         ``ahb_irq``
``spare_c09_nand2_0``,  ``nand2_2``,      bit 2 of the read data
``spare_c09_o21ai_0``,  ``o21ai_1``,
``spare_c09_nor2_1``,   ``nor2_2``,
``spare_c09_and2_0``,   ``and2_2``,
``spare_c09_inv_0``,    ``inv_4``,
``spare_c09_inv_1``,    ``inv_4``,
``spare_c09_nand2_1``   ``nand2_2``
======================  ================  ============================================

Both new flops join the ``hclk`` chain ``scan_in[7]`` to ``scan_out[7]`` after
``u_regfile.irq_enable[1]``, so that chain is two flops longer and every other chain is as in
release 1.2. Their resets are ``ahb_hresetn`` in both modes. Timing at the ports is that of
release 1.2; sign-off gives setup +0.347 ns and hold +0.132 ns at the top, the figures of
release 1.2.

Release 1.4
~~~~~~~~~~~

Release 1.4 is the tile of release 1.2 and the top of release 1.3 with fill (:doc:`fill`), for
a tape-out of every mask. The databases, netlists, LEF, Liberty, SPEF and SDC are those of
releases 1.2 and 1.3; only the two streams change. Each level's fill is shapes of datatype 22
in its own top cell: the tile fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1 inside its
outline, and the top fills the same layers in the top region, the clock strip and the
channels, and TopMetal2 over the whole die between the block grid's straps. ``make handoff``
writes these views into ``build/handoff_fill``.

Every mask changes against release 1.3, since each layer that the fill uses carries new
shapes; the vias, Cont and the implant layers do not. The chip's fill must keep out of the
block's outline on every fill layer (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2), and keep the kit's fill spaces from its edge. The block keeps its own fill 2 um
from the outline on Metal1 to Metal5, 1.2 um on Activ and GatPoly and 3 um on TopMetal1 and
TopMetal2. With its fill, the block meets every density rule of the kit on its own (run
``fill_density``):

===========  ===========  ========================
layer        block (%)    kit's global range (%)
===========  ===========  ========================
Activ        36.81        35 to 55
GatPoly      16.49        15 or more
Metal1       42.12        35 to 60
Metal2       39.81        35 to 60
Metal3       41.85        35 to 60
Metal4       49.24        35 to 60
Metal5       43.66        35 to 60
TopMetal1    37.15        25 to 70
TopMetal2    49.61        25 to 70
===========  ===========  ========================

Sign-off times the databases without fill. Measured with each level's fill grounded, a
pessimistic bound (run ``fill_timing``), the worst setup slack at the slow corner falls from
+0.088 to +0.067 ns in the tile and from +0.347 to +0.287 ns at the top, hold gets no worse,
and flat timing across both levels passes with +0.258 ns setup and +0.085 ns hold. The fill
adds up to 0.27 ns to the ``clk`` insertion delay at the slow corner, so the mean clock
arrival of the hand-off views (see Mean arrival) is early by up to that much against the
filled layout, which widens the ports' input budgets and narrows their output budgets by the
same amount at most.

Release 1.5
~~~~~~~~~~~

Release 1.5 is the top of release 1.3 with ECO 3 (:doc:`eco3`), made in metal alone and
filled again as in release 1.4, beside the filled tile of release 1.4. Its base layers are
those of release 1.3, and the ports, pins, outline, power grid, register map and port timing
are unchanged. The block now does what the specification and the interface require in three
cases where releases 1.0 to 1.4 did not: a gap's only or last member column is written
within its own gap, a sweep whose first gap is skipped covers the angles from its first fan,
and a commit or tilt access that the ``clk`` domain took just before ``rst_n`` fell waits
through the core reset (``COMMIT_BUSY`` or ``TILT_BUSY`` stays 1) and is taken again after it.
A driver needs no change. ``make handoff`` writes the views of release 1.5 into
``build/handoff_eco3``.

Against release 1.3 the change redraws Metal1 to Metal4 and Via1 to Via3, the seven masks
that ECO 2 changed; Cont, the front end, Via4, Metal5 and TopVia1 to TopMetal2 are unchanged
(:doc:`eco3`, section Masks). Against release 1.4 the fill masks change as well, since the
fill keeps its spaces to the new wires. It uses nine spares of five clusters
(``doc/spares/vsc_top_spares_1_5.csv`` marks them with those of ECO 2):

========================  ================  ==========================================
spare                     cell              use
========================  ================  ==========================================
``spare_c03_mux2_0``      ``mux2_2``        column unit, the CORDIC's done cycle busy
``spare_c16_nand2_0``     ``nand2_2``       scan front, ``GAP_CHECK`` decode
``spare_c14_nor2_0``      ``nor2_2``        scan front, first-fan select
``spare_c08_sdfrbp_0``,   ``sdfrbp_1``      commit handshake, ``hclk`` copy of the core
``spare_c08_sdfrbp_1``                      reset
``spare_c08_and2_0``      ``and2_2``        commit handshake, acknowledge
``spare_c22_sdfrbp_0``,   ``sdfrbp_1``      tilt handshake, ``hclk`` copy of the core
``spare_c22_sdfrbp_1``                      reset
``spare_c22_and2_0``      ``and2_2``        tilt handshake, acknowledge
========================  ================  ==========================================

The four new flops are ``hclk`` registers reset by the core reset, which ``rst_n`` asserts at
once and which is released through each pair. In scan mode their reset is the ``rst_n`` pin,
as for every core register. They join the ``hclk`` chain ``scan_in[7]`` to ``scan_out[7]``,
which is four flops longer than in release 1.3; every other chain is as in release 1.3. The
sign-off gives setup +0.347 ns and hold +0.132 ns at the top, the figures of release 1.3.

Release 1.6
~~~~~~~~~~~

Release 1.6 is the top of release 1.5 with ECO 4 (:doc:`eco4`), made in metal alone and
filled again as in release 1.4, beside the filled tile of release 1.4. Its base layers,
ports, pins, outline, power grid, register map and port timing are those of release 1.5, and
the masks that change are again Metal1 to Metal4 and Via1 to Via3, with the fill masks. In
each handshake the ``busy`` flop alone takes the end of an access, which a fall of ``rst_n``
can cut at any time, and every other flop acts on ``busy``. A driver needs no change, with two
points of timing that the interface gives: ``TILT_DATA`` takes a read's entry one ``hclk``
edge after ``TILT_BUSY`` falls, so it must be read after a read of ``TILT_BUSY`` = 0, and
after a pulse of ``rst_n`` shorter than two ``hclk`` cycles the ``clk`` domain can take a
waiting commit or tilt access twice with the same data. ``make handoff`` writes the views of
release 1.6 into ``build/handoff_eco4``.

The change uses twelve further spares (``doc/spares/vsc_top_spares_1_6.csv``). Its six new
flops, ``busy_last`` and the two of ``u_live_seen_sync`` in each handshake, are ``hclk``
registers reset by ``ahb_hresetn`` and join the ``hclk`` chain, which is six flops longer than
in release 1.5.

Views and corners
-----------------

``make handoff`` writes the views of both levels into ``build/handoff``, one folder a level.
The chip needs the folder ``vsc_top``, and ``vsc_tile/vsc_tile.v`` (plus the tile's parasitics
for a flat analysis), because the top netlist instantiates ``vsc_tile`` without defining it.

=======================  ===================================================================
file                     contents
=======================  ===================================================================
``vsc_top.gds``          the full layout, with the four tiles and all 28 SRAMs merged in and
                         the outline drawn on the boundary layer (189/4)
``vsc_top.lef``          the abstract of section Abstract
``vsc_top.v``            the routed netlist with the stitched scan chains, four ``vsc_tile``
                         instances and the top region's four SRAMs
``vsc_top_slow.lib``     timing model, cells at 1.08 V 125 C
``vsc_top_typ.lib``      timing model, cells at 1.20 V 25 C
``vsc_top_fast.lib``     timing model, cells at 1.32 V -40 C and SRAMs at 1.32 V -55 C
``vsc_top_slow.spef``    parasitics at RC max, the extracted capacitance x 1.12
``vsc_top_typ.spef``     parasitics at nominal RC, as extracted
``vsc_top_fast.spef``    parasitics at RC min, the extracted capacitance x 0.88
``vsc_top_func.sdc``     constraints of ``func``
``vsc_top_shift.sdc``    constraints of ``shift``
=======================  ===================================================================

The SPEF files per corner and the SDC files per mode replace the single ``vsc_top.spef`` and
``vsc_top.sdc`` of earlier hand-offs. The single SPEF is the router's extraction with the
kit's nominal rules, and the single SDC holds ``func`` alone. Each SDC per mode is written from
the routed top at the slow corner, with the tiles by their slow views, and gives numbers and
register clock pins (``-reference_pin``) in place of the sign-off helper's procedures, so it
reads in a session that holds no file of this project. The ``vsc_tile`` folder holds the same
set for the tile.

Each Liberty view is written in a session of its own from the routed database, with the
tiles by their own views of the same corner, because with several corners loaded the fast
view took the slow clock-to-output delays and hid hold at the top. The driving cells and the
case analysis are taken out of the constraints first, so one view serves both modes. All
three views were made with the router's nominal extraction, without the 1.12 and 0.88
capacitance scales of sign-off.

``make handoff`` then reads every view back in a fresh session of each mode and corner
(``runs/handoff_views.rst``). Every view was read, and the top's view carries 389 pins. Such a
plain session is stricter than sign-off (run ``top_signoff_fifth``). Its worst setup slack in
``func`` is +0.110 ns at the slow corner against +0.314 ns, and its worst hold slack +0.054 ns
at the fast corner (an ``hclk`` input) against +0.123 ns. About a third of the setup difference
comes from the reference register that the hand-off SDC names, and the rest from an earlier
capture clock and a slower data path in the plain session, which times the hand-off SPEF.

Sign-off times the top with the tiles by their views at three corners:

=====================  =====================  =====================  ====================================
corner                 cells                  SRAMs                  wires
=====================  =====================  =====================  ====================================
``slow_1p08V_125C``    1.08 V, 125 C          1.08 V, 125 C          RC max, capacitance x 1.12
``typ_1p20V_25C``      1.20 V, 25 C           1.20 V, 25 C           nominal
``fast_1p32V_m40C``    1.32 V, -40 C          1.32 V, -55 C          RC min, capacitance x 0.88
=====================  =====================  =====================  ====================================

The kit's extraction rules are nominal only, so RC max and min scale its capacitance and leave
resistance alone. Flat timing uses the slow and fast corners alone, on the same scales.

Not checked, or resting on the typical corner alone:

* The top's sign-off DRC ran the kit's 590 main rules with the tiles and SRAMs as black boxes.
  The extra rules passed at the top in a run of their own on the same GDS (862 rules, run
  ``top_drc_extra``). Releases 1.0 to 1.3 carry no metal or active fill and break the kit's
  minimum density rules (run ``tile_density``). Release 1.4 comes filled, and its top's
  sign-off runs the kit's density rules over the whole block, tiles included (see Release
  1.4). The top's sign-off does not run the kit's extra rules, which hold most of the fill's
  width and space rules; the tile's does. The filled top of release 1.5 passed them in a run
  of their own (862 rules and density, run ``top_eco3_drc_extra``); the filled top of release
  1.4 was not run with them.
* LVS at the top treats the tiles and SRAMs as black boxes. The tile passed its own LVS, and
  the SRAMs are the kit's.
* The IR drop is static, with the top fed at its strap ends (see Supply). Dynamic drop was not
  analysed.
* The clock-pin slew (49 ps at the top, 68 ps in a tile) and the tiles' IR drop rest on the
  typical corner alone. Power and the top's IR drop were also measured at the slow and fast
  corners (see Power).
* Equivalence was proved with ``scan_en`` and ``scan_mode`` at 0. The scan paths are covered by
  the scan simulation alone.
* The crossings were checked for structure. Pulse widths and data stability are left to the
  testbench.

Power
-----

Sign-off (run ``top_signoff_fifth``) gives the power at the typical corner (1.20 V, 25 C) in
``func`` on the bench ``workload``, one sweep of five fans at ``NX`` = 368 with the store
answering in 16 to 26 cycles (:doc:`verification`, section Runs). The run lasts 146,864 ns
(22,032 ``clk`` cycles). Its activity covers 100% of the 145,707 pins and comes from a
simulation without cell delays, so glitch power is left out. Each tile is counted with
41.49 mW, the figure of the tile's own sign-off run on the same workload.

===========================================  ==========
part                                         mW
===========================================  ==========
four tiles, 4 x 41.49                        165.98
top region SRAMs                             1.13
top region clock network                     14.80
top region sequential cells                  32.13
top region combinational cells               4.25
total (32,058 nJ over the run)               218.29
===========================================  ==========

The leakage at 25 C is 0.01 mW in the top region's cells and 0.005 mW in each tile.

Corners
~~~~~~~

The same check was run at each of the three corners on the release 1.0 layouts (commit
5286a69), with the tile's own check at the same corner giving the tiles' share. The workload
and its activity are those above, and only the cells' and SRAMs' Liberty, the parasitics and the
supply change with the corner. The typical run repeats the figures of ``top_signoff_fifth``
exactly. The leakage column is the whole block's, the top region's cells and SRAMs plus four
tiles, and is part of the total (run record ``power_corners``).

======================  ==========  ==========  ===========  ========  ======================================
corner                  total (mW)  each tile   leakage      layout    runs
                                    (mW)        (mW)
======================  ==========  ==========  ===========  ========  ======================================
slow, 1.08 V, 125 C     179.02      34.24       0.150        5286a69   ``power_slow``, ``power_tile_slow``
typical, 1.20 V, 25 C   218.29      41.49       0.031        5286a69   ``power_typ``, ``power_tile_typ``
fast, 1.32 V, -40 C     273.41      52.36       0.070        5286a69   ``power_fast``, ``power_tile_fast``
======================  ==========  ==========  ===========  ========  ======================================

The leakage splits into 0.046, 0.010 and 0.022 mW in the top region and 0.026, 0.005 and
0.012 mW in each tile at the slow, typical and fast corners. The fast corner leaks more than
the typical one in spite of -40 C, since its Liberty describes fast devices at 1.32 V.

The IR check takes the power of the corner at which the power check measures, and that is the
typical corner unless the configuration names another. Release 1.0's drop (0.90% VDD, 0.85%
VSS, see Supply) was therefore computed from the typical power of 218.29 mW at 1.20 V, and run
``power_typ`` gives the same figures. At the slow corner's power the same feed gives 0.91%
(9.88 mV of 1.08 V), and at the fast corner's 0.94% (12.4 mV of 1.32 V), both on VDD and
within the top's 1.0%. The tiles' own drop was computed at the typical corner alone. Peak
power, glitch power and power in ``shift`` have not been measured.
