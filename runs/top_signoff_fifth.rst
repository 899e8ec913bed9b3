Top sign-off, fifth and sixth runs
==================================

The whole sign-off run on the top of run ``top_outline_aspect`` (the north band, the top
region's mean brought to the tiles', the SRAMs hung for their lead), with the bench of commit
543bf4b and the tile's whole run (``tile_signoff_third``) on disk for its GDS. The fifth run
(``build/signoff/top_signoff_fifth``) passed every check but one:

::

    PASS  gatesim      24 of 24 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row vsc_top:record: remove the row
    SIGNOFF FAIL vsc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record failed only because the open items still listed the top's missing record, which
the run's own ``--record`` had just written. The row was removed, the written record was
discarded, and the sixth run (``build/signoff/top_signoff_sixth``) ran on the same layout with
``--record``.

Figures of the fifth run: setup +0.314 ns and hold +0.123 ns with the tiles by their views,
the clock-pin slew 49 ps, the port registers within 0.128 ns of the mean, IR 0.90% (VDD) fed
at the 66 strap ends, power 218.3 mW at the typical corner on the bench ``workload``, die
6.253 mm2 at an aspect of 3.47, coverage 99.8% of lines and 98.8% of branches, mutants 29 of
30 and 20 of 20 (the survivor is tile 3's station reset, as before). DRC ran the kit's main
rules; the extra rules and density were not part of these runs.

The sixth run, on the same layout with the row removed:

::

    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal the fifth run's (setup +0.314 ns, hold +0.123 ns, power 218.29 mW, die
6.253 mm2, aspect 3.4726), and they are the top's rows of ``runs/signoff.csv``.
