Power at the three corners
==========================

Release 1.0 gave the power of the bench ``workload`` at the typical corner alone. The power
check of sign-off was run again on the release 1.0 layouts (commit 5286a69, tile GDS
``bb5966fae9176eb2710a7a29f523e690``, top GDS ``7649fae214a235b34cb756679f63a24d``) at the
slow, typical and fast corners. Each run read a copy of its level's configuration, kept in the
build folder, whose only change is ``corner`` under ``[power]``. The top's copies also name the
tile run of the same corner as the tile's report, because each tile counts at the top with the
power of its own run.

::

    signoff run build/tmp_power/vsc_tile_power_slow.toml --only power,drc -j 4 --out build/signoff/power_tile_slow
    signoff run build/tmp_power/vsc_top_power_slow.toml --only power,ir -j 4 --out build/signoff/power_slow

The typical and fast runs differ only in their names, and two runs ran at a time. The top takes a tile's power only
from a report that has read the tile's GDS, which the power check does not read, so every
tile run also ran the DRC (3 of 3 items passed in each). A tile run took 895 to 963 s, of which
the power check 334 to 526 s, and a top run 292 to 319 s. Every run ended ``SIGNOFF PARTIAL``
with its checks passed. From ``power_slow``:

::

    PASS  power        4 of 4 items passed, 170 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each vsc_tile counts with the 34.24 mW of its own run
    PASS  ir           2 of 2 items passed, 290 s
    figures: power_mw=179.02

and from the items of ``report.json``:

::

    power: total 179 mW on the run test=workload, mode func, corner slow_1p08V_125C
    power: total 273.4 mW on the run test=workload, mode func, corner fast_1p32V_m40C
    ir: drop/VDD 0.91491 % (at most 1), 9.88 mV at u_tile_1 (2379.37, 594.155)
    ir: drop/VDD 0.93591 % (at most 1), 12.4 mV at u_tile_1 (2379.37, 594.155)

The typical runs repeat release 1.0's figures: 218.29 mW for the top, 41.495 mW for a tile and
an IR drop of 0.89975% on VDD. The IR check computes the drop from the power check's own
measurement, at that corner's supply (its scripts set 1.2, 1.08 and 1.32 V), so with no
``corner`` in the committed configuration the release's drop is that of the typical power.

The report gives leakage directly (``leakage_power_mw``). At the top it covers the top
region's cells and SRAMs alone, since the tile's views carry no power and each tile is added as
its run's total. The block's leakage is the top region's plus four tiles'.

================================  ================  ================  ================
figure (mW)                       slow              typical           fast
================================  ================  ================  ================
each tile                         34.24             41.49             52.36
four tiles                        136.97            165.98            209.44
top region SRAMs                  1.00              1.13              1.51
top region clock network          11.79             14.80             18.54
top region sequential cells       25.70             32.13             38.88
top region combinational cells    3.56              4.25              5.05
total                             179.02            218.29            273.41
energy over the run (nJ)          26,292            32,058            40,155
leakage, top region               0.046             0.010             0.022
leakage, each tile                0.026             0.005             0.012
leakage, block                    0.150             0.031             0.070
IR drop, VDD                      0.91% (9.88 mV)   0.90% (10.8 mV)   0.94% (12.4 mV)
IR drop, VSS                      0.87% (9.36 mV)   0.85% (10.2 mV)   0.89% (11.7 mV)
================================  ================  ================  ================

The columns come from the runs ``power_slow`` and ``power_tile_slow``, ``power_typ`` and
``power_tile_typ``, and ``power_fast`` and ``power_tile_fast``.

The corners are the kit's: 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C (the SRAMs'
fast view at -55 C), with RC max, nominal and min. The workload's activity is the same in
every run, from a simulation without cell delays.

Not measured: the tile's own IR drop at the slow and fast corners (the tile runs left out the
IR check), glitch power, peak power, power in ``shift``, and dynamic drop. Neither level's
other checks were part of these runs.
