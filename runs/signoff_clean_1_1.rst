Clean sign-off of release 1.1
=============================

``make signoff JOBS=8`` ran from a fresh clone of commit ``ee16f5d`` (release 1.1 with the
locked limits of release 1.2 copied in, nothing else changed) into an empty build folder,
with the layout at its pinned four threads. It rebuilt both levels and the ECO top from the
committed files, wrote and read back the hand-off views of releases 1.0 and 1.1, ran the
sign-off command on the three configurations of that commit, and ran every own check of
both tops. It ended with ``signoff: the tile, the top and the ECO 1 top SIGNOFF PASS and
every own check passed`` after 1 h 29 min of wall time, with other runs beside it.

==================  ======================================  ==========  ==========  ========
configuration       verdict                                 setup (ns)  hold (ns)   power
==================  ======================================  ==========  ==========  ========
``vsc_tile``        SIGNOFF PASS, 30 passed                 +0.088      +0.078      41.50 mW
``vsc_top``         SIGNOFF PASS, 31 passed                 +0.314      +0.123      218.29 mW
``vsc_top_eco1``    SIGNOFF PASS, 32 passed                 +0.348      +0.132      219.03 mW
==================  ======================================  ==========  ==========  ========

The figures equal those in the README to the last digit given there. The GDS files are the
released ones byte for byte:

=================  ======================================
GDS                md5
=================  ======================================
tile, 1.0          ``bb5966fae9176eb2710a7a29f523e690``
top, 1.0           ``7649fae214a235b34cb756679f63a24d``
ECO 1 top, 1.1     ``811e015a1a0bdc62d087815a4107a6e7``
=================  ======================================

The own checks that passed: the SRAM access assertions, the floorplan and stage checks, the
scan shift of the routed tile and of both tops (with the chain growth of ECO 1), flat timing
of both tops, the four-state checks, the equivalence proofs of both levels and of the ECO
top (all exit 0), and the ECO top's floorplan check, whose top region of 0.723 stands in
``signoff/pending``.
