Verdicts of make signoff
========================

The sign-off command exits 0 on SIGNOFF OPEN, so ``make signoff`` used to print "every level
and check passed" over two open levels. The target now reads each level's verdict from the
log of its whole run (``make signoff-verdicts``) and fails unless both are SIGNOFF PASS and
every one of the project's own checks passes; a missing log or verdict fails too.

On the logs of the runs tile_signoff_second and top_signoff_second (commit fe6a0c8) it
failed as it should:

::

    vsc_tile: SIGNOFF OPEN vsc_tile (not signed off): 25 passed; open: slack, clocks, electrical, record; ...
    vsc_top: SIGNOFF FAIL vsc_top (not signed off): 26 passed; failed: drc, lvs; open: electrical, levels, record; ...
    signoff-verdicts: not SIGNOFF PASS: vsc_tile vsc_top
    make: *** [Makefile:113: signoff-verdicts] Error 1

On the logs of the runs tile_signoff_third and top_signoff_third (commit 9b543b7) it reads
the tile as signed off and fails on the top, whose only misses are the die's aspect and the
run record:

::

    vsc_tile: SIGNOFF PASS vsc_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    vsc_top: SIGNOFF OPEN vsc_top (not signed off): 29 passed; open: goals, record; not applicable: frozen, rebuilt, faults
    signoff-verdicts: not SIGNOFF PASS: vsc_top
