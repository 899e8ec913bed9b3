Releases
========

``vsc_top`` is released as the routed layouts of its two levels, the tile ``vsc_tile`` and
the top with four copies of it, and each release is named by the commit that holds its
files. Release 1.0 is the block as first signed off. Each later release changes the routed
layout of the one before it in place, and no released cell is moved.

A level counts as signed off only where the sign-off command gave SIGNOFF PASS on its
configuration, and a run with ``--record`` writes its figures to ``runs/signoff.csv``. The
project's own checks (floorplan, scan shift, flat timing, four-state reset, equivalence) run
beside it in ``make signoff`` and replace none of its checks. The checksums are the md5 sums of each
level's final GDS, which the flow writes without time stamps, so a rebuild of the same commit
gives the same file (`Rebuilt GDS <../runs/gds_rebuild.rst>`__).

Release 1.0
-----------

Commit ``5286a69``. Both levels are **signed off**: the tile (``tile_signoff_third``) and the
top (``top_signoff_sixth``) each give SIGNOFF PASS from the sign-off command, and the
project's own checks pass. The RTL is frozen at commit ``39c1eed``, with one attribute added
since for the tile's floorplan (:doc:`specification`, section RTL freeze).

=============================  ==============================  ======================================
figure                         tile                            top
=============================  ==============================  ======================================
layout run                     ``tile_floorplan``              ``top_outline_aspect``, tiles by their
                                                               views
sign-off run                   ``tile_signoff_third``          ``top_signoff_sixth``
verdict                        SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
setup, hold                    +0.088 ns, +0.078 ns            +0.314 ns, +0.123 ns
clock-pin slew                 68 ps                           49 ps
IR drop                        0.16%                           0.90%, with the supply fed at the
                                                               strap ends only
utilization                    61.1%                           --
die                            890.40 x 1,228.50 um            4,659.84 x 1,341.90 um (6.25 mm2),
                                                               aspect 3.47
DRC, LVS                       clean, DRC with 862 rules       clean, DRC with the main rules
ports                          every port buffered             --
=============================  ==============================  ======================================

Both verdicts are recorded in ``runs/signoff.csv``. The top's extra DRC rules pass in a run
of their own (`Top DRC with the kit's extra rules <../runs/top_drc_extra.rst>`__).

The tile's SRAM stack stands between two routing corridors with all logic but the channels'
in a southern part (`Tile floorplan without the logic column
<../runs/tile_floorplan.rst>`__). The core of the top alone is 3.69 times as long as tall,
since the SRAM stack's width and the corridors that its channels' wires need set the tile's
width. An empty band of 79.38 um along the north edge gives the outline its aspect
(:doc:`floorplan`, section Top, and `Top outline within the aspect goal
<../runs/top_outline_aspect.rst>`__).

Flat timing across both levels (``make flat-timing``, run ``top_outline_aspect``) passes all
33 rows. Every path between two sites meets setup and hold at both corners with the station
hold allowance shared between sender and receiver. The five site means lie within 0.038 ns
(slow) and 0.016 ns (fast), every site's registers within 0.103 ns of their mean, and every
SRAM leads its read registers by 0.065 to 0.198 ns. After the tree the top region's mean is
brought to the tiles', the delay chains behind its clock gates are trimmed and SRAMs short of
their lead are hung on tree nets of the right polarity (`Top gated trees trimmed to the
region's mean <../runs/top_gate_trim.rst>`__, `Top outline within the aspect goal
<../runs/top_outline_aspect.rst>`__).

The tile's synthesized and routed netlists and the top's synthesized and routed netlists are
proved equal to the RTL (`Tools <../tools/README.rst>`__, section Equivalence). All eight
chains of the routed top and the four of the routed tile shift and capture in simulation, and
the four-state reset check passes.

The routed tile (run ``tile_floorplan``) stacks its six SRAMs in three facing pairs between
two routing corridors. Each slot's pin registers and neighbor select lie in the channel
between its pair, and all other logic and the bus pins in the southern part. :doc:`floorplan`
derives the outlines of both levels.

.. image:: images/vsc_tile_routed.png
   :width: 320

Release 1.0 was rebuilt from a fresh clone of its commit (run ``release_1_0``), with GDS files
byte for byte those of the development build:

=========  ======================================
GDS        md5
=========  ======================================
tile       ``bb5966fae9176eb2710a7a29f523e690``
top        ``7649fae214a235b34cb756679f63a24d``
=========  ======================================

`Release 1.0 <../runs/release_1_0.rst>`__ holds that run, the release bars of both levels and
the same run repeated on the replaced machine.

Release 1.1
-----------

Commit ``077b0af``. ECO 1 on the routed top of release 1.0 adds the motion threshold
``BLEND_T`` at 0x03C (:doc:`eco1`, and `ECO 1 on the released top <../runs/eco1.rst>`__). The
tiles and every released cell's place are unchanged. The patch stands in ``eco/eco1/`` and
applies to a copy under the build folder, so ``rtl/`` holds the released RTL. The top of
release 1.1 is built in ``build/eco1/``.

The ECO top is **signed off**: ``signoff/vsc_top_eco1.toml`` gives SIGNOFF PASS (31 checks,
run ``eco1_signoff``) with its ``[frozen]`` table and goals met.

=============================  ==============================  ==============================
figure                         top of release 1.0              ECO 1 top
=============================  ==============================  ==============================
cells added, removed           --                              1,291, 98
cells moved or resized         --                              none
nets rerouted                  --                              2,586
setup, hold                    +0.314 ns, +0.123 ns            +0.348 ns, +0.132 ns
clock-pin slew                 49 ps                           66 ps
IR drop                        0.90%                           0.90%
power, typical                 218.29 mW                       219.03 mW
DRC, LVS                       clean                           clean
flat timing, setup, hold       +0.272 ns, +0.077 ns            +0.315 ns, +0.077 ns
=============================  ==============================  ==============================

The tiles, outline, pins and clock tree are unchanged but for the 40 new sinks. Flat timing
passes all 33 rows (run ``eco1``), every chain shifts with the new bits in one group per
register, and the four-state check passes. Equivalence proves the patched RTL equal to the
routed ECO top through its synthesized netlist. The ECO's top region holds 0.723 of its
area in cells, over its planned band of 0.72, which stands in ``signoff/pending``.

The tile was signed off again with the SRAM access checks as an extra testbench (SIGNOFF
PASS, 30 checks). The ECO top was signed off again with the threshold's edges added to
the ECO 1 case (run ``eco1_signoff_second``, SIGNOFF PASS, 31 checks), with the same figures.

=============  ======================================
GDS            md5
=============  ======================================
ECO 1 top      ``811e015a1a0bdc62d087815a4107a6e7``
tile           that of release 1.0
=============  ======================================

After ECO 1 landed in ``make``, a fresh clone of commit ``2b123bb`` (CI's layout step, with a
cleared environment) rebuilt release 1.0 with the same checksums and the ECO top byte for
byte as signed off. CI took 20 minutes 44 seconds from that commit, on the machine that was
later replaced.

``make signoff`` from a fresh clone of release 1.1 passed before release 1.2 began (run
``signoff_clean_1_1``). The clone was of commit ``ee16f5d``, release 1.1 with the locked
limits of release 1.2, and the run gave SIGNOFF PASS on the tile, the top and the ECO top in
1 h 29 min, with the three GDS files above (`Clean sign-off of release 1.1
<../runs/signoff_clean_1_1.rst>`__).

Release 1.2
-----------

Commit ``f1b2c2e``, with its records from commit ``89ec490``. Spare cells are added in the
base layers of the tile of release 1.0 and the ECO 1 top of release 1.1 (:doc:`floorplan`,
section Spare cells, and `Spare cells of release 1.2 <../runs/spares.rst>`__). The function,
pins, outline, clock tree and every released cell's place are unchanged. The tile takes 20
clusters of 16 spare cells and the top region 56, listed in ``doc/spares/``.

Both levels are **signed off**: ``signoff/vsc_tile_spares.toml`` and
``signoff/vsc_top_spares.toml`` give SIGNOFF PASS (30 and 31 checks, run
``signoff_clean_1_2``, recorded in ``runs/signoff.csv``) with their ``[frozen]`` tables and
goals met.

=============================  ==============================  ==============================
figure                         tile                            top
=============================  ==============================  ==============================
cells added                    460                             1,288
cells removed, moved, resized  none                            none
nets rerouted                  247                             786
setup, hold                    +0.088 ns, +0.080 ns            +0.347 ns, +0.132 ns
IR drop                        0.16%                           0.90%
power, typical                 41.51 mW (41.50 in 1.0)         219.11 mW (219.03 in 1.1)
utilization                    62.5%                           top region 0.743
=============================  ==============================  ==============================

Flat timing of the top and tile of release 1.2 passes all 33 rows (setup +0.316 ns, hold
+0.079 ns, run ``spares``), every chain shifts and comes back as released, and the
four-state check passes. Each level is proved equal to its released netlist register by
register. The top region's utilization of 0.743 is over its band of 0.72 and stands in
``signoff/pending``. The tile's southern part had no room for spares, so its clusters stand
in the channels and the southern logic lies up to 471 um from one. Both stay open.

``make signoff`` from a fresh clone of commit ``f1b2c2e`` rebuilt releases 1.0, 1.1 and 1.2
with their checksums and gave SIGNOFF PASS on all five configurations with every own check
passed, in 59 minutes (58 min 32 s of wall time). That commit holds release 1.2's files, and
the commits after it change only records and documents (`Clean sign-off of release 1.2
<../runs/signoff_clean_1_2.rst>`__). The sign-off of both levels in the development build
(run ``spares_signoff``) gave the same figures, row for row in ``runs/signoff.csv``. Run
``antenna_strict`` found no antenna miss in either GDS of release 1.2 with a stricter copy
of the kit's antenna deck (`Antenna check without diode credit <../runs/antenna_strict.rst>`__).

=========  ======================================
GDS        md5
=========  ======================================
tile       ``658867d6672991fa013dbc3faff8b016``
top        ``73e862fbc9a12962179fa3fa0f504a44``
=========  ======================================

CI (``.ci/run``, which calls ``make test JOBS=8``) passed from a fresh clone of commit
``d791c73`` (release 1.2 with its records), with the spares stages and the checks of release
1.2, with a cleared environment and an empty ``HOME``, in 18 minutes 12 seconds on this
machine's 15 cores with nothing else running (``test: 4 passed, 0 failed``). That clone
rebuilt releases 1.0 and 1.1 with their checksums and release 1.2 byte for byte as signed
off. On the machine before it, CI took 33 minutes 10 seconds from commit ``cb27e6d``, with
three sign-off runs beside it.

The spare cells (run ``spares``) are drawn below alone with the macros: the tile's 20
clusters in its three channels, and the top region's 56 (:doc:`floorplan`, section Spare
cells).

.. image:: images/vsc_tile_spares.png
   :width: 320

.. image:: images/vsc_top_spares.png
   :width: 400

Release 1.3
-----------

Commit ``21b3862``, with its records from the commits after it. ECO 2 (:doc:`eco2`) adds the
commit-done interrupt to the top of release 1.2 in metal alone, on 14 spare cells of the
clusters ``spare_c09`` and ``spare_c02``: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2
``COMMIT_DONE``, and ``ahb_irq`` over bits 0 to 2 (:doc:`interface`, section Commit-done
interrupt). The tile is that of release 1.2. Every cell of the top, fill included, keeps its
master and place, and the ports, pins, outline and power grid are unchanged. The change
redraws Metal1 to Metal4 and Via1 to Via3, seven masks, and leaves Cont, Via4, Metal5 and the
layers above as they were. The first layout of the stage (commit ``592fdf7``, GDS
``537f0089a6fc9bc6a7374e5efe43aa12``) changed nine masks, with Metal5 and Via4; the stage
now keeps the wires of the nets that only gain pins and bounds the changed nets to Metal2 to
Metal4 (`ECO 2 stage and sign-off <../runs/eco2.rst>`__, run ``eco2_metal4``).

The top is **signed off**: ``signoff/vsc_top_eco2.toml`` gives SIGNOFF PASS (31 checks, run
``eco2_metal4_signoff`` in the development build, recorded in ``runs/signoff.csv``, and
the clean run ``signoff_clean_1_3b``) with its ``[frozen]`` table, which holds Via4 and Metal5 too, and its goals met.

=============================  ==============================
figure                         top of release 1.3
=============================  ==============================
cells added                    0
cells removed, moved, resized  none
nets rerouted                  42 (goal at most 150)
masks changed                  7 (Metal1 to Metal4, Via1 to
                               Via3)
setup, hold                    +0.347 ns, +0.132 ns
power, typical                 219.12 mW (219.11 in 1.2)
bench runs                     12 of 12, ``blend_threshold`` and ``commit_done``
line and branch coverage       99.9%, 98.9%
mutants                        29 of 30 and 20 of 20
=============================  ==============================

Flat timing of the top of release 1.3 with the tile of release 1.2 passes all 33 rows
(setup +0.316 ns, hold +0.079 ns, as in release 1.2), and the worst new path has +0.144 ns of
hold at the fast corner (run ``eco2_checks_metal4``). Every chain shifts, chain 7 two flops
longer with the new flops after ``u_regfile.irq_enable[1]``, the four-state check passes,
and the patched RTL is proved equal to the routed top through its synthesized netlist. The
``commit_done`` run fails on all twelve mutants of the new logic (:doc:`verification`,
sections ECO 2 and Release 1.3). The records of the stage are in `ECO 2 stage and sign-off
<../runs/eco2.rst>`__.

=========  ======================================
GDS        md5
=========  ======================================
top        ``3bfe6056dca489527cf52a8a058ef030``
=========  ======================================

``make signoff`` from a fresh clone of commit ``21b3862`` rebuilt releases 1.0, 1.1 and 1.2
with their checksums and release 1.3 byte for byte, and gave SIGNOFF PASS on all six
configurations with every own check passed, in 2 h 26 min 39 s (`Clean sign-off of release
1.3, second layout <../runs/signoff_clean_1_3b.rst>`__); ``runs/signoff.csv`` was written
again unchanged. The first layout had passed the same way from commit ``592fdf7`` (`Clean
sign-off of release 1.3 <../runs/signoff_clean_1_3.rst>`__).

CI (``.ci/run``, which calls ``make test JOBS=8``) passed from a fresh clone of commit
``21b3862`` with a cleared environment and an empty ``HOME``, in 34 minutes 59 seconds on
this machine's 15 cores with nothing else running (``test: 4 passed, 0 failed``), about five
minutes over the aim of about 30. Since release 1.2's CI of 18 minutes, CI gained the ECO 2
stage, its bench with coverage and mutants, the commit-done mutants and the five checks of
release 1.3; the groups were not timed one by one. The clone rebuilt releases 1.0 to 1.2 with their checksums and release 1.3 byte
for byte as signed off. An earlier CI run from commit ``1b9dbbb`` (the first layout) also
passed, in 37 minutes 15 seconds, with layouts of the development build running beside it.

.. image:: images/vsc_top_eco2.png
   :width: 360

The part of the top region that ECO 2 takes, with its 14 spares and the released cells that
it joins and their nets' wires (run ``eco2_stage_named``, :doc:`eco2`).

Release 1.4
-----------

Commit ``ea693d4``, with its records from the commits after it. Release 1.4 is the tile of
release 1.2 and the top of release 1.3 with metal and active fill in each level's stream
(:doc:`fill`), for a tape-out of every mask. Nothing in either database changes: every cell,
wire, via and pin is as released, and the netlists, LEF, Liberty, SPEF and SDC are those of
releases 1.2 and 1.3. The mask of every fill layer (Activ, GatPoly, Metal1 to Metal5,
TopMetal1, and TopMetal2 at the top) changes against release 1.3; Cont, the vias, the wells
and the implants do not.

Both levels are **signed off** with their ``[frozen]`` tables and goals, the top with the
kit's density rules over the whole block, tiles included:

=============================  ==============================  ==============================
figure                         tile (``vsc_tile_fill``)        top (``vsc_top_fill``)
=============================  ==============================  ==============================
verdict                        SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
cells added, removed, moved,   0                               0
resized
nets rerouted                  0                               0
frozen items                   23 of 23                        23 of 23
setup, hold (sign-off, no      +0.088 ns, +0.080 ns            +0.347 ns, +0.132 ns
fill)
setup, hold with the fill      +0.067 ns, +0.084 ns            +0.287 ns, +0.132 ns
grounded (``fill_timing``)
density (kit's deck)           every rule but TopMetal2's      every rule, globally and in
                               (the block grid's layer)        every window
sign-off run time              24 min (``-j 4``)               60 min (``-j 6``), DRC 3,576 s
=============================  ==============================  ==============================

=============  ======================================
GDS            md5
=============  ======================================
tile           ``555082b7a69698a7864437cba3a49ea2``
top            ``16e969a24b4377500929fb45344252f8``
=============  ======================================

Both runs used ``--record``. In the development build the tile's whole run wrote to another
folder while a run of the tile's DRC and LVS alone on the same stream stood in
``build/signoff/vsc_tile_fill``, so that the top could start early. The top's first run then
passed 30 checks, DRC with the density rules among them (3,728 s), and failed ``levels``
alone, since that report said SIGNOFF PARTIAL. The tile's whole run (SIGNOFF PASS) was moved
into ``build/signoff/vsc_tile_fill`` and the top run again, as ``make signoff`` runs them. The
first filled tile had failed its sign-off on the kit's greatest fill width (`Fill of release
1.4 <../runs/fill.rst>`__).

The own checks of release 1.4 passed in the development build: ``fill-check`` and
``fill-netlists`` with their ``-bad`` twins, ``fill-timing`` (no slack below 0 in any mode or
corner of either level) and ``fill-flat-timing`` (33 of 33 rows with the fill, +0.258 ns setup
and +0.085 ns hold). The checks of release 1.3 on the same databases (flat timing, scan shift,
four-state, floorplan, equivalence) hold for release 1.4 as they are. ``make handoff`` wrote
the views of release 1.4 into ``build/handoff_fill`` and read them back with the figures of
release 1.3.

CI passed on the landing of ``0c2cbd3`` in 1,903 s. CI (``.ci/run``, ``make test JOBS=8``)
had also passed from a fresh clone of commit ``ea693d4`` with a
cleared environment and an empty ``HOME`` in 34 minutes 23 seconds (``test: 4 passed, 0
failed``; layout 16.5 min, function 11.5 min, structure 6 min, proofs under a minute). The
top's sign-off ran beside it at six threads, so CI alone was not timed; against release 1.3's
35 minutes with nothing beside it, CI dropped the checks of releases 1.0 to 1.2 and gained the
fill stage and its checks. An earlier CI run from ``3ced15c`` failed in the structure group,
since the netlist check's writer lacked the flow's folder in a cleared environment
(mended in ``ea693d4``).

Release 1.4's two configurations were signed off from a clean checkout in the clean run of
release 1.5 (`Clean sign-off of release 1.5 <../runs/signoff_clean_1_5.rst>`__).

.. image:: images/vsc_tile_fill.png
   :width: 360

Fill at the south-west corner of an SRAM of the tile's stack, over the southern part's cells:
Activ fill (orange) and Metal3 fill (green) in the SRAM's halo, Metal2 fill pieces (blue) in
the free tracks between the cells' wires, Metal1 fill (red) beside the rails (``make -f
flow/Makefile fill-image``, stream ``555082b7...``).

Release 1.5
-----------

Commit ``0061490``, with its records from the commits after it. Release 1.5 is the top of
release 1.3 with ECO 3 (:doc:`eco3`) made in metal alone on nine spare cells, filled again as
in release 1.4, beside the filled tile of release 1.4. ECO 3 mends three faults of the top
region present from release 1.0: a gap's only or last member column was held back to the next
gap, a sweep whose first gap was skipped kept the previous sweep's scan front, and a commit or
tilt access taken just before ``rst_n`` fell completed in the core reset and was lost. No cell
is added, removed, moved or resized against release 1.3, and seven masks change (Metal1 to
Metal4, Via1 to Via3) besides the fill.

The top is **signed off** (``vsc_top_eco3``, with ``--record``), with the kit's density rules
over the whole block; the tile is that of release 1.4, whose sign-off ran again in the same
build (SIGNOFF PASS):

=============================  ==============================================================
figure                         top (``vsc_top_eco3``)
=============================  ==============================================================
verdict                        SIGNOFF PASS, 31 checks
bench                          the twelve runs, the threshold and commit-done runs and ECO 3's
                               six runs pass; coverage 99.8% of lines and 98.8% of branches;
                               mutants 96.7% (all) and 100% (control)
cells added, removed, moved,   0
resized
nets rerouted                  75 (goal at most 200)
frozen items                   12 of 12
setup, hold                    +0.347 ns, +0.132 ns
power, typical                 219.14 mW
sign-off run time              31 min (``-j 6``), DRC with density 1,746 s
=============================  ==============================================================

=============  ======================================
GDS            md5
=============  ======================================
tile           ``555082b7a69698a7864437cba3a49ea2``
top            ``1610849642996b45e40a4b97f2782540``
top, routed    ``812b1badfad928fc6be61ce8e1a74e24``
=============  ======================================

The own checks of release 1.5 and their ``-bad`` twins passed in the development build
(`ECO 3 stage, fill and sign-off <../runs/eco3.rst>`__): flat timing with the tile of release
1.2 (33 of 33 rows, +0.316 ns setup, +0.079 ns hold), the scan shift of every chain, the
four-state checks, the floorplan check, the proofs, the fill check and ``eco3-mutants`` (12 of
12). ``make handoff`` wrote the views of release 1.5 into ``build/handoff_eco3`` and read them
back with the figures of release 1.3 (``func`` at the slow corner: setup +0.094 ns, hold
+0.290 ns).

CI (``.ci/run``, ``make test JOBS=8``) passed from a fresh clone of commit ``0061490`` with a
cleared environment and an empty ``HOME`` in 1,198 s (``test: 4 passed, 0 failed``), with the
top's sign-off and the extra DRC run beside it. The clone rebuilt every stream with the
checksums above and those of releases 1.0 to 1.4.

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit ``3ef80df``
into an empty build folder (run ``signoff_clean_1_5``). It ended with all nine configurations
of releases 1.0 to 1.5 at SIGNOFF PASS and every own check passed, in 2 h 42 min. Every
stream was rebuilt with its checksum, and every row of ``runs/signoff.csv`` was written
again unchanged (`Clean sign-off of release 1.5 <../runs/signoff_clean_1_5.rst>`__).


Release 1.6
-----------

Commit ``0d91b9f``, with its records from the commits after it. Release 1.6 is the top of
release 1.5 with ECO 4 (:doc:`eco4`) made in metal alone on twelve spare cells and five that
ECO 2 and ECO 3 use, filled again as in release 1.4, beside the filled tile of release 1.4.
In release 1.5 a fall of ``rst_n`` in the one ``hclk`` cycle in which a handshake's ``done``
was 1 reached ``busy``, ``req``, ``COMMIT_DONE`` and ``TILT_DATA`` unsynchronized; in release
1.6 the ``busy`` flop alone takes the end and the others act on it. No cell is added,
removed, moved or resized against release 1.5, and the same seven masks change (Metal1 to
Metal4, Via1 to Via3) besides the fill.

The top is **signed off** (``vsc_top_eco4``, with ``--record``, run ``signoff_eco4``), with
the kit's density rules over the whole block; the tile is that of release 1.4:

=============================  ==============================================================
figure                         top (``vsc_top_eco4``)
=============================  ==============================================================
verdict                        SIGNOFF PASS, 31 checks
bench                          the twelve runs, the threshold and commit-done runs and ECO 3's
                               six runs pass; coverage 99.8% of lines and 98.8% of branches;
                               mutants 96.7% (all) and 100% (control)
cells added, removed, moved,   0
resized
nets rerouted                  71 (goal at most 100)
frozen items                   12 of 12
setup, hold                    +0.347 ns, +0.132 ns
power, typical                 219.17 mW
sign-off run time              30 min (``-j 8``), DRC with density 1,768 s
=============================  ==============================================================

=============  ======================================
GDS            md5
=============  ======================================
tile           ``555082b7a69698a7864437cba3a49ea2``
top            ``dd058a5fdaba2931c74f9e5aea0ac69b``
top, routed    ``883d71674c0b5ee659f1e50335756d50``
=============  ======================================

The own checks of release 1.6 and their ``-bad`` twins passed in the development build
(`ECO 4 stage, fill and sign-off <../runs/eco4.rst>`__): the reset-path check (no path in
either netlist of release 1.6, the 37 paths of release 1.5 found), the crossing bench (42 runs,
no take after the end), flat timing with the tile of release 1.2 (33 of 33 rows, +0.316 ns
setup, +0.079 ns hold), the scan shift of every chain, the four-state checks, the floorplan
check, the proofs and the fill check. ``make
handoff`` wrote the views of release 1.6 into ``build/handoff_eco4`` and read them back
(``func`` at the slow corner: setup +0.094 ns, hold +0.292 ns, against +0.094 ns and
+0.290 ns in release 1.5).

CI (``.ci/run``, ``make test JOBS=8``) passed from a fresh clone of commit ``b85d354`` with a
cleared environment and an empty ``HOME`` in 1,394 s (``test: 4 passed, 0 failed``), the
reset-path and crossing checks included, with the extra DRC run beside it. The clone rebuilt
both streams of release 1.6 with the checksums above. The sign-off command then ran in that
clone on ``vsc_tile_fill`` and ``vsc_top_eco4`` with ``--record``: both SIGNOFF PASS, and
their rows of ``runs/signoff.csv`` were written again unchanged (`Clean sign-off of release
1.6 <../runs/signoff_clean_1_6.rst>`__).

``make drc-extra-eco4`` ran the kit's extra DRC rules on the filled top of release 1.6: PASS,
862 rules and density, 0 violations, in 3,516 s (`Top DRC of release 1.6 with the kit's
extra rules <../runs/top_eco4_drc_extra.rst>`__).
