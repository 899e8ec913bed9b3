Clean sign-off of release 1.5
=============================

Run ``signoff_clean_1_5``. ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` was run from a fresh
clone of commit ``3ef80df`` (release 1.5 with its documents) into an empty build folder on a
newly set up machine, with the layout at its pinned four threads and nothing else running
beside it. The run did the following:

* synthesized both levels and the three ECO designs;
* laid out releases 1.0 to 1.3, filled the tile and top of release 1.4, and ran the ECO 3
  stage and its fill;
* wrote the hand-off views of every release and read them back;
* ran the sign-off command on the nine configurations, one after another;
* ran every own check of the tops from release 1.0 to 1.5.

It ended with ``signoff: the nine configurations of releases 1.0 to 1.5 SIGNOFF PASS and every
own check passed`` (exit 0). It started at 10:36:35 and ended at 13:18:40, so it took 2 h 42 min
of wall time.

=====================  ===============================  ==========  ==========  =========
configuration          verdict                          setup (ns)  hold (ns)   power
=====================  ===============================  ==========  ==========  =========
``vsc_tile``           SIGNOFF PASS, 29 passed          +0.088      +0.078      41.50 mW
``vsc_top``            SIGNOFF PASS, 30 passed          +0.314      +0.123      218.29 mW
``vsc_top_eco1``       SIGNOFF PASS, 31 passed          +0.348      +0.132      219.03 mW
``vsc_tile_spares``    SIGNOFF PASS, 30 passed          +0.088      +0.080      41.51 mW
``vsc_top_spares``     SIGNOFF PASS, 31 passed          +0.347      +0.132      219.11 mW
``vsc_top_eco2``       SIGNOFF PASS, 31 passed          +0.347      +0.132      219.12 mW
``vsc_tile_fill``      SIGNOFF PASS, 30 passed          +0.088      +0.080      41.51 mW
``vsc_top_fill``       SIGNOFF PASS, 31 passed          +0.347      +0.132      219.12 mW
``vsc_top_eco3``       SIGNOFF PASS, 31 passed          +0.347      +0.132      219.14 mW
=====================  ===============================  ==========  ==========  =========

With ``--record``, the ``record`` check writes the figures and compares none (N/A). The run
wrote the clone's ``runs/signoff.csv`` again. ``git status`` then showed no change: every row
of all nine configurations was written again to the last digit. Those of releases 1.4 and 1.5
had come from the development build's runs (``vsc_tile_fill``, ``vsc_top_fill`` and
``vsc_top_eco3``).

Every stream was rebuilt with the checksum of the development build and of CI:

=================  ======================================
GDS                md5
=================  ======================================
tile, 1.0          ``bb5966fae9176eb2710a7a29f523e690``
top, 1.0           ``7649fae214a235b34cb756679f63a24d``
ECO 1 top, 1.1     ``811e015a1a0bdc62d087815a4107a6e7``
tile, 1.2          ``658867d6672991fa013dbc3faff8b016``
top, 1.2           ``73e862fbc9a12962179fa3fa0f504a44``
top, 1.3           ``3bfe6056dca489527cf52a8a058ef030``
tile, 1.4 and 1.5  ``555082b7a69698a7864437cba3a49ea2``
top, 1.4           ``16e969a24b4377500929fb45344252f8``
top, 1.5, routed   ``812b1badfad928fc6be61ce8e1a74e24``
top, 1.5           ``1610849642996b45e40a4b97f2782540``
=================  ======================================

The own checks of release 1.5 gave the same figures in this run as in the development build:

* ``eco3-mutants``: all 12 mutants fail a run of ECO 3, and the copy without an edit passes.
* Flat timing: 33 of 33 rows, setup +0.316 ns, hold +0.079 ns.
* Chain 7 grows from 615 to 619 flops.
* The four-state checks, the floorplan check and the fill check pass (fill check ``PASS, 0
  faults``).
* The hand-off views of 1.5 read back with ``func`` at the slow corner: setup +0.094 ns, hold
  +0.290 ns.

All 13 proofs of the whole run ended ``EQUIVALENT`` (exit 0). The ``-bad`` twins ran in the
development build, not in this run.

Excerpt of the sign-off command's output for release 1.5 (``build/signoff/vsc_top_eco3.log``):

::

    PASS  bench        16 of 16 items passed, 89 s
    PASS  slack        48 of 48 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  crossings    11 of 11 items passed, 138 s
    PASS  frozen       12 of 12 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  routing      5 of 5 items passed, 856 s
    PASS  power        4 of 4 items passed, 863 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  ir           2 of 2 items passed, 914 s
    PASS  lvs          12 of 12 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1581 s
    SIGNOFF PASS vsc_top_eco3: 31 passed; not applicable: rebuilt, faults, record
