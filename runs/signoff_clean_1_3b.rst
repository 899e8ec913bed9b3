Clean sign-off of release 1.3, second layout
============================================

Run ``signoff_clean_1_3b``. ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` ran from a fresh
clone of commit ``21b3862`` (release 1.3 with the stage that keeps its nets to Metal2 to
Metal4) into an empty build folder, with the layout at its pinned four threads. It
synthesized both levels and both ECO designs, laid out releases 1.0 to 1.3, wrote and read
back the hand-off views of all four releases (the tile's own views too), ran the sign-off
command on the six configurations one after another, and ran every own check of the four
tops. It ended with ``signoff: the six configurations of releases 1.0 to 1.3 SIGNOFF PASS and
every own check passed`` (exit 0) after 2 h 26 min 39 s of wall time, with nothing else
running beside it. The clean run of the first layout took 74 minutes on the machine before
this one; here each sign-off of a top took about twice as long, which was not looked into.

The own checks of release 1.3 passed in this run as in the development build: the 12 mutants
of the commit-done logic, chain 7 from 613 to 615 flops, flat timing 33 of 33 rows with the
least hold of a new path +0.144 ns at the fast corner, the four-state check, the floorplan
check and the proofs (every one of the 11 proofs of the run EQUIVALENT, exit 0).

======================  ===============================  ==========  ==========  =========
configuration           verdict                          setup (ns)  hold (ns)   power
======================  ===============================  ==========  ==========  =========
``vsc_tile``            SIGNOFF PASS, 29 passed          +0.088      +0.078      41.49 mW
``vsc_top``             SIGNOFF PASS, 30 passed          +0.314      +0.123      218.29 mW
``vsc_top_eco1``        SIGNOFF PASS, 31 passed          +0.348      +0.132      219.03 mW
``vsc_tile_spares``     SIGNOFF PASS, 30 passed          +0.088      +0.080      41.51 mW
``vsc_top_spares``      SIGNOFF PASS, 31 passed          +0.347      +0.132      219.11 mW
``vsc_top_eco2``        SIGNOFF PASS, 31 passed          +0.347      +0.132      219.12 mW
======================  ===============================  ==========  ==========  =========

With ``--record`` the ``record`` check writes the figures and compares none (N/A). The
clone's ``runs/signoff.csv`` was then compared with the committed one by ``git diff``, which
showed no change: the rows of all six configurations, those of ``vsc_top_eco2`` from the
development build's run ``eco2_metal4_signoff`` among them, were written again to the last
digit.

The frozen figures of release 1.3: 0 cells added, removed, moved or resized, 42 nets
rerouted (goal at most 150), and no change on Via4, Metal5, Cont and the layers above, which
the ``[frozen]`` table holds. IR drop 0.90%.

=================  ======================================
GDS                md5
=================  ======================================
tile, 1.0          ``bb5966fae9176eb2710a7a29f523e690``
top, 1.0           ``7649fae214a235b34cb756679f63a24d``
ECO 1 top, 1.1     ``811e015a1a0bdc62d087815a4107a6e7``
tile, 1.2          ``658867d6672991fa013dbc3faff8b016``
top, 1.2           ``73e862fbc9a12962179fa3fa0f504a44``
top, 1.3           ``3bfe6056dca489527cf52a8a058ef030``
=================  ======================================

Releases 1.0, 1.1 and 1.2 rebuilt with their checksums, and release 1.3 byte for byte as in
the development build and in CI.

Excerpt of the sign-off command's output for release 1.3 (``build/signoff/vsc_top_eco2.log``):

::

    PASS  bench        16 of 16 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 170 s
    PASS  slack        48 of 48 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  frozen       12 of 12 items passed, 444 s
    PASS  power        4 of 4 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 835 s
    PASS  routing      5 of 5 items passed, 845 s
    PASS  ir           2 of 2 items passed, 909 s
    PASS  rtl          7 of 7 items passed, 917 s
    PASS  lvs          12 of 12 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1171 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS vsc_top_eco2: 31 passed; not applicable: rebuilt, faults, record
