First placement of both levels
==============================

The tile and the top were taken through floorplan, scan flop swap, macro and pin
placement, power grid and detailed placement on the trial netlists (11,913 cells in
the tile, 29,180 at the top), and the tile's abstract from the placed layout fed the top.
Timing is the slow corner with 0.2 ns uncertainty and 5% derates, on placement
parasitics and ideal clocks.

=====================================  =================  ==================
figure                                 tile               top
=====================================  =================  ==================
die                                    954.24 x 1,092.42  5,088.48 x 1,126.44
utilization after placement            61.4%              59.5%
setup WNS after placement              0.00 ns            -0.96 ns
worst setup endpoint                   (+0.36 ns)         ``u_tile_3/east_scan_rst_n``
hold into the SRAM inputs, slow        -0.672 ns          -0.642 ns
hold into the SRAM inputs, fast        -0.279 ns          -0.267 ns
time to placement (4 threads)          about 20 s         about 30 s
=====================================  =================  ==================

The top's worst path runs from ``rst_n`` through the scan reset feedthrough of all four
tiles to tile 3's unloaded ``east_scan_rst_n``. The constraint that bounds ``rst_n`` to one
core period also covers this test-only wire, which matters only in scan mode, where it
is timed at 40 ns. The next worst path, a beam-write station output at -0.60 ns, is
repaired by the placement-stage repair. The top's slack stands in ``signoff/pending``
until the constraint separates the feedthrough.

Hold into the SRAM inputs, about 0.65 ns short at the slow corner, is left to the
repair after the clock tree, as the plan expects (the read-data and input registers sit
at the SRAM pins).

The die is 4.52 times as long as tall, against about 3 in the requirements, because the
tile netlist is half its estimate and the top's twice its estimate. It stands in
``signoff/pending`` as ``floorplan_aspect``.
