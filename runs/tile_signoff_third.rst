Tile sign-off, third run
========================

The whole sign-off run on the tile of run ``tile_floorplan`` (``make layout`` from commit
1d8d0ac and the pending rows of this record's commit), with ``--record``:

::

    SIGNOFF PASS vsc_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the tile's rows of ``runs/signoff.csv``. A first whole run on the same layout had
failed only on the pending rows of slack, clocks and electrical, which no longer had
anything to cover (``nothing fails under the pending row``), so they were removed.

===============================  ==============================  =============================
figure                           tile_signoff_second             this run
===============================  ==============================  =============================
setup, slow                      -0.497 ns (56 ends)             +0.088 ns
hold, fast                       -0.039 ns (23 ends)             +0.078 ns
removal, fast                    -0.036 ns                       +0.154 ns
clock-pin slew, typical          228 ps (34 pins over 150)       68 ps
ports without a buffer           2                               0
register skew at ports, slow     --                              0.099 ns (at most 0.5)
IR drop                          --                              0.16% (at most 2%)
die                              1,014.72 x 1,039.50 um          890.40 x 1,228.50 um
routed cell area                 312,256 um2 (65.3%)             315,250 um2 (61.1%)
===============================  ==============================  =============================

The worst paths are now the station input ``west_bw_data[61]`` (setup at the slow corner)
and the shared write data into ``u_beam_s1_odd`` (hold at the fast corner). The read
window's path from ``fill_q`` to ``window_q``, the worst of the previous layout, is not
among them. At the SRAM pins sign-off reads a hold slack of +0.078 ns (fast) and +0.246 ns
(slow) on the data inputs, the worst of the tile, and its worst capacitance on an SRAM
output is 24.7 fF against 64.

DRC ran the kit's deck with 862 rules, the SRAMs as black boxes; density was not checked.
LVS, antennas, gate-level simulation, the mutants (with one survivor in the SRAM wrapper's
write enable of ``u_beam_s1_even``, as before) and coverage passed.
