Clean sign-off of release 1.3
=============================

This run signed off the first layout of release 1.3 (commit ``592fdf7``, nine masks). Release
1.3 is now commit ``21b3862``, with seven masks, and its clean run is
`Clean sign-off of release 1.3, second layout <signoff_clean_1_3b.rst>`__.

Run ``signoff_clean_1_3``. ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` ran from a fresh
clone of commit ``592fdf7`` (release 1.3's design, flow, configurations and checks; the
commits after it change records, documents and the specification's wording only) into an
empty build folder, with the layout at its pinned four threads. It synthesized both levels
and both ECO designs, laid out releases 1.0 to 1.3, wrote and read back the hand-off views of
all four releases (the tile's own views too), ran the sign-off command on the six
configurations one after another, and ran every own check of the four tops. It ended with
``signoff: the six configurations of releases 1.0 to 1.3 SIGNOFF PASS and every own check
passed`` (exit 0) after 73 min 59 s of wall time, with nothing else running beside it.

======================  ===============================  ==========  ==========  =========
configuration           verdict                          setup (ns)  hold (ns)   power
======================  ===============================  ==========  ==========  =========
``vsc_tile``            SIGNOFF PASS, 29 passed          +0.088      +0.078      41.50 mW
``vsc_top``             SIGNOFF PASS, 30 passed          +0.314      +0.123      218.29 mW
``vsc_top_eco1``        SIGNOFF PASS, 31 passed          +0.348      +0.132      219.03 mW
``vsc_tile_spares``     SIGNOFF PASS, 30 passed          +0.088      +0.080      41.51 mW
``vsc_top_spares``      SIGNOFF PASS, 31 passed          +0.347      +0.132      219.11 mW
``vsc_top_eco2``        SIGNOFF PASS, 31 passed          +0.347      +0.132      219.12 mW
======================  ===============================  ==========  ==========  =========

With ``--record`` the ``record`` check writes the figures and compares none (N/A). The
clone's ``runs/signoff.csv`` was then compared with the committed one by ``git diff``, which
showed no change: the rows of all six configurations, the 20 of ``vsc_top_eco2`` from the
development build's run (``runs/eco2.rst``) among them, were written again to the last
digit.

The frozen figures of release 1.3: 0 cells added, removed, moved or resized, 41 nets
rerouted (goal at most 150). IR drop 0.90%.

=================  ======================================
GDS                md5
=================  ======================================
tile, 1.0          ``bb5966fae9176eb2710a7a29f523e690``
top, 1.0           ``7649fae214a235b34cb756679f63a24d``
ECO 1 top, 1.1     ``811e015a1a0bdc62d087815a4107a6e7``
tile, 1.2          ``658867d6672991fa013dbc3faff8b016``
top, 1.2           ``73e862fbc9a12962179fa3fa0f504a44``
top, 1.3           ``537f0089a6fc9bc6a7374e5efe43aa12``
=================  ======================================

Releases 1.0, 1.1 and 1.2 rebuilt with their checksums, and release 1.3 byte for byte as in
the development build.

The own checks that passed in this run include all those of the earlier releases and, for
release 1.3: the 12 mutants of the commit-done logic (``commit-done-mutants: all 12 mutants
fail commit_done, the copy without an edit passes``), the scan shift of every chain of the
top of 1.3 with chain 7 from 613 to 615 flops (``spare_c09_sdfrbp_0``, ``spare_c09_sdfrbp_1``
after ``u_regfile.irq_enable[1]``, every other chain as in release 1.2), flat timing (33 of
33 rows, setup +0.316 ns, hold +0.079 ns), the four-state check (``XCHECK PASS``), the
floorplan check (top region 0.743, in ``signoff/pending``) and the proofs of the patched RTL
against its synthesized netlist and of that netlist against the routed top (EQUIVALENT,
exit 0). Every one of the 11 proofs of the run ended EQUIVALENT with exit 0.

Excerpt of the sign-off command's output for release 1.3 (``build/signoff/vsc_top_eco2.log``):

::

    PASS  antenna      1 of 1 items passed, 40 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  slack        48 of 48 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  frozen       10 of 10 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  routing      5 of 5 items passed, 370 s
    PASS  power        4 of 4 items passed, 376 s
    PASS  ir           2 of 2 items passed, 413 s
    PASS  rtl          7 of 7 items passed, 414 s
    PASS  mutants      2 of 2 items passed, 428 s
    PASS  lvs          12 of 12 items passed, 495 s
    PASS  drc          3 of 3 items passed, 532 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS vsc_top_eco2: 31 passed; not applicable: rebuilt, faults, record

The development build's own whole run of ``vsc_top_eco2`` (run ``vsc_top_eco2``) read the
tile's report from a copy of the earlier clean run's (``signoff_clean_1_2``, the same tile
GDS), since that build had not signed off the tile itself; this run signed off every level
from its own build.
