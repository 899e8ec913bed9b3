Clean sign-off of release 1.2
=============================

Run ``signoff_clean_1_2``. ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` ran from a fresh
clone of commit ``f1b2c2e`` (release 1.2's design, flow, configurations and checks; the
commits after it change records and documents only) into an empty build folder on a
replaced machine, with the layout at its pinned four threads. It synthesized both levels
and the ECO design, laid out releases 1.0, 1.1 and 1.2, wrote and read back the hand-off
views of all three releases, ran the sign-off command on the five configurations one after
another, and ran every own check of the three tops. It ended with ``signoff: the five
configurations of releases 1.0, 1.1 and 1.2 SIGNOFF PASS and every own check passed``
(exit 0) after 58 min 32 s of wall time, with one antenna probe beside it
(``runs/antenna_strict.rst``).

======================  ===============================  ==========  ==========  =========
configuration           verdict                          setup (ns)  hold (ns)   power
======================  ===============================  ==========  ==========  =========
``vsc_tile``            SIGNOFF PASS, 29 passed          +0.088      +0.078      41.50 mW
``vsc_top``             SIGNOFF PASS, 30 passed          +0.314      +0.123      218.29 mW
``vsc_top_eco1``        SIGNOFF PASS, 31 passed          +0.348      +0.132      219.03 mW
``vsc_tile_spares``     SIGNOFF PASS, 30 passed          +0.088      +0.080      41.51 mW
``vsc_top_spares``      SIGNOFF PASS, 31 passed          +0.347      +0.132      219.11 mW
======================  ===============================  ==========  ==========  =========

With ``--record`` the ``record`` check writes the figures and compares none (N/A), which is
why each count is one lower than in a run that compares. The clone's ``runs/signoff.csv``
was then compared with the committed one by ``git diff``: the rows of ``vsc_tile``,
``vsc_top`` and ``vsc_top_eco1`` did not change, and the 36 new rows of the two spares
configurations equal those of the development build's runs (``runs/spares.rst``) to the
last digit.

The frozen figures: tile 460 cells added, 0 removed, moved or resized, 247 nets rerouted;
top 1,288 added, 0 removed, moved or resized, 786 nets rerouted. IR drop: tile 0.16%, top
0.90%.

=================  ======================================
GDS                md5
=================  ======================================
tile, 1.0          ``bb5966fae9176eb2710a7a29f523e690``
top, 1.0           ``7649fae214a235b34cb756679f63a24d``
ECO 1 top, 1.1     ``811e015a1a0bdc62d087815a4107a6e7``
tile, 1.2          ``658867d6672991fa013dbc3faff8b016``
top, 1.2           ``73e862fbc9a12962179fa3fa0f504a44``
=================  ======================================

Each equals its release's checksum, and the hand-off folders hold the same files.

The own checks that passed in this run: the SRAM access assertions (12 runs), the floorplan
and stage checks, the scan shift of the routed tile and of every chain of the three tops
(with the chain growth of ECO 1 and the spare flops off the chains), flat timing of the
three tops (release 1.2: all 33 rows, setup +0.316 ns, hold +0.079 ns, 272 tied spare flops
reached by no clock), the four-state checks, the equivalence proofs of both levels, of the
ECO top and of each level of release 1.2 against its released netlist (all exit 0), the
spare lists against the stage's output, and the floorplan checks of the ECO top and of
release 1.2, whose top region of 0.743 stands in ``signoff/pending``.

The machine that ran the development builds was replaced before this run, so none of its
build folder was at hand; everything above was rebuilt from the clone's files.

Excerpt of the sign-off command's output in this run (``build/signoff/*.log``), the checks
that judge the stage, and each level's last line:

::

    vsc_tile_spares
    PASS  antenna      1 of 1 items passed, 16 s
    PASS  slack        42 of 42 items passed, 43 s
    PASS  frozen       8 of 8 items passed, 64 s
    PASS  routing      6 of 6 items passed, 129 s
    PASS  power        3 of 3 items passed, 146 s
    PASS  ir           2 of 2 items passed, 160 s
    PASS  lvs          10 of 10 items passed, 170 s
    PASS  drc          3 of 3 items passed, 394 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS vsc_tile_spares: 30 passed; not applicable: rebuilt, levels, faults, record

    vsc_top_spares
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  slack        48 of 48 items passed, 89 s
    PASS  frozen       8 of 8 items passed, 244 s
    PASS  power        4 of 4 items passed, 469 s
    PASS  routing      5 of 5 items passed, 479 s
    PASS  ir           2 of 2 items passed, 516 s
    PASS  lvs          12 of 12 items passed, 636 s
    PASS  drc          3 of 3 items passed, 670 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS vsc_top_spares: 31 passed; not applicable: rebuilt, faults, record

    SIGNOFF PASS vsc_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS vsc_top_eco1: 31 passed; not applicable: rebuilt, faults, record
