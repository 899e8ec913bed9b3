Release 1.0
===========

The release was built from commit 5286a69 in a fresh clone with an empty build folder:

::

    git clone /work/main /work/release && cd /work/release && git checkout 5286a69
    make signoff JOBS=8
    signoff run signoff/vsc_tile.toml --release -j 6 --out build/signoff/release_vsc_tile
    signoff run signoff/vsc_top.toml --release -j 6 --out build/signoff/release_vsc_top

``make signoff`` synthesized both levels, laid them out to the GDS with the repair on the
routed database, wrote and read back the hand-off views, ran the sign-off command on the tile
and then on the top, and then the project's own checks. It started at 06:20 and ended at
07:09 with exit status 0:

::

    vsc_tile: SIGNOFF PASS vsc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    vsc_top: SIGNOFF PASS vsc_top: 31 passed; not applicable: frozen, rebuilt, faults
    vsc_tile: stage checks pass
    vsc_top: stage checks pass
    SCAN PASS
    SCAN PASS
    flat timing: 33 rows judged, 33 pass, 0 fail
    signoff: both levels SIGNOFF PASS and every own check passed

The floorplan check, the scan shift of the tile's four chains and of the top's eight, the
four-state reset check on the RTL and the synthesized netlist, and the equivalence of both
levels' synthesized and routed netlists passed in the same target. Both GDS files are byte
for byte those of the development build (tile ``bb5966fae9176eb2710a7a29f523e690``, top
``7649fae214a235b34cb756679f63a24d``), and flat timing gave the same figures as run
``top_outline_aspect``.

Release bars
------------

The two ``--release`` runs then applied the release bars, with nothing open.

::

    SIGNOFF PASS vsc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs note that the kit's extra DRC rules were not run, because each level has over
10,000 cells; the one whole DRC of the top with those rules is recorded in
``runs/top_drc_extra.rst``.

================================  ==================  ==================
figure                            vsc_tile            vsc_top
================================  ==================  ==================
setup slack, worst corner         +0.088 ns           +0.314 ns
hold slack, worst corner          +0.078 ns           +0.123 ns
die                               890.40 x 1,228.50   4,659.84 x 1,341.90
die area                          1.094 mm2           6.253 mm2
die aspect                        --                  3.47
synthesized cells                 12,058              32,633
power, ``workload``, typical      41.50 mW            218.29 mW
bench voxel rate                  --                  5,465 per 1,000 cycles
round trip, every tile            --                  31 cycles, equal
================================  ==================  ==================

The top's figures come with the tiles by their views, which the tile's own run signs off.

Repeated on a replaced machine
------------------------------

The machine was replaced after the release run. The same steps were run again from a fresh
clone of commit 5286a69 with an empty build folder, with the sign-off
command installed there (version 1.6d). ``make signoff JOBS=8`` ran from 09:29 to 10:10 and
ended with exit status 0 and the same lines as above, both GDS files again with the
checksums above. The two ``--release`` runs, side by side at six threads each, ended at
11:46:

::

    SIGNOFF PASS vsc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 31 passed; not applicable: frozen, rebuilt, faults

Their figures equal those in the table above (top setup +0.314 ns, hold +0.123 ns, aspect
3.47; tile setup +0.088 ns, hold +0.078 ns).
