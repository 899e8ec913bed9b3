Top gated trees trimmed to the region's mean
============================================

After the top's straps were widened (``top_power_grid``), flat timing failed two rows: 167
registers of the top region lay up to 0.353 ns after the region's mean at the slow corner,
and the two parking SRAMs led their read registers by up to 0.371 ns. The 167 registers
are the sinks of the region's two clock gates, 96 behind the parking gate
(``u_averager.u_park_gate``) and 71 behind the column unit's (``u_scheduler.u_column_unit``).
The tree builder's report of that layout (excerpt in ``tools/logs/top_gate_trim.txt``)
shows why. It held two trees back by up to 1.00 and 1.20 ns so that paths into a later tree
would keep their hold, and gave latencies of 1.381 to 1.452 ns for the main tree of 5,432
sinks, 1.514 to 1.519 ns for the 71 sinks behind the column unit's gate and 1.636 to
1.644 ns for the 96 behind the parking gate.

Each gate hangs one spine stage ahead of the region's tap, and the tree builder delays its
tree by a chain of single buffers right behind the gate (nine and ten of them here) so that
paths from the gated registers into the main tree keep their hold. The chains overshoot: on
the placement estimate the gated registers already ended 0.10 and 0.25 ns after the region's
mean, and routing added about 0.1 ns. With the 4.0 um straps the region's registers had
landed within 0.112 ns of their mean. The two earlier tries (no balancing, a tighter skew limit) changed
the whole tree instead of the chains and were dropped (``runs/top_power_grid.rst``).

Fix
---

``flow/scripts/top_gate_trim.tcl`` runs in the step after the tree, before the SRAM clock
lead is set and before the repairs. For each clock gate it measures the mean arrival of its
registers against that of all the region's registers at the slow corner, on the placement
parasitics that are fitted to sign-off's extraction, and takes buffers out of the chain
behind the gate while that brings the two means closer. Nothing is moved, and hold repair
sees the trimmed trees. The SRAM lead is then set against the trimmed read registers.

::

    clock: gate u_averager.u_park_gate.u_cell, 96 registers -0.063 ns from the region's mean, 2 chain buffers taken out
    clock: gate u_scheduler.u_column_unit.u_cordic.u_gate.u_cell, 71 registers -0.001 ns from the region's mean, 1 chain buffers taken out
    clock: slow top region mean 4.595 ns, registers -0.065 to +0.078 from it, 0 of 5592 over 0.15

Results
-------

The same netlist and settings as ``top_power_grid``; only the step after the tree changed.
Flat timing of both routed levels (``make flat-timing``):

===============================  ==================  ================  ================
row                              limit               top_power_grid    top_gate_trim
===============================  ==================  ================  ================
setup, worst path                >= 0                +0.342            +0.476
hold, worst path                 >= 0                +0.064 (fast)     +0.054 (fast)
site means window                0.2 ns              0.164 / 0.167     0.158 / 0.160
top registers from their mean    0.15 ns             0.353 (167 over)  0.105 (0 over)
SRAM leads, top                  0 to 0.3 ns         0.030 to 0.371    0.000 to 0.272
rows passed                      33                  31                33
===============================  ==================  ================  ================

Global routing ended with a total congestion of 32 and detailed routing with no violation.

Sign-off of this layout without the function checks, whose bench files were being edited at
the time (``--only logic,layout,timing,decks,levels,goals``, folder
``build/signoff/top_gate_trim``):

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        2 of 7 items passed
    SIGNOFF PARTIAL vsc_top (not signed off): 23 passed; open: goals; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, faults, record

Setup is +0.390 ns (+0.256 before) and hold +0.134 ns (+0.130), the clock-pin slew 59 ps, the
port registers within 0.108 ns of the mean, IR 0.90%, power 218.1 mW. Goals fails on the
aspect of 3.69 and on the round trip, whose figure only the bench run gives.
