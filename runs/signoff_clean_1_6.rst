Clean sign-off of release 1.6
=============================

After CI passed in a fresh clone of commit ``b85d354`` (``.ci/run``, 1,394 s), which had built
every level, both fills and the ECO 4 stage into the clone's own empty build folder, the
sign-off command ran there on release 1.6's two configurations, one after the other:

::

    signoff run signoff/vsc_tile_fill.toml -j 12 --out build/signoff/vsc_tile_fill --record
    signoff run signoff/vsc_top_eco4.toml -j 12 --out build/signoff/vsc_top_eco4 --record

Result
------

::

    SIGNOFF PASS vsc_tile_fill: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top_eco4: 30 passed; not applicable: lock, rebuilt, faults, record

The two runs took 11 and 39 minutes (18:26 to 19:05), DRC with density at the top 1,769 s.
Both wrote their rows of ``runs/signoff.csv`` again unchanged, so the figures recorded in the
development build (setup +0.347 ns, hold +0.132 ns, 71 nets rerouted) stand from a clean
checkout. The lock check found nothing to compare in the clone, which sits outside the
folder that holds the locked limits; it passed in the development build (run
``signoff_eco4``). The configurations of releases 1.0 to 1.5 were not run again here; their
last clean run is ``signoff_clean_1_5``. ``make signoff``, which runs all ten with the own
checks, was not run for release 1.6.
