Top scan chains
===============

The top's own flops were swapped to scan flops but not stitched, so ``scan_out[7:4]`` stood
tied low and sign-off's structure check failed. ``flow/scripts/top_scan_stitch.tcl`` now
stitches them by location after the first global placement, in bands of eight rows:

=====  ======  =====  ============================================================
chain  clock   flops  ends at
=====  ======  =====  ============================================================
4      clk     1,864  ``u_regfile.fan_count[9]``
5      clk     1,864  ``u_averager.u_tickets.entry[29][27]``
6      clk     1,864  ``u_averager.u_tickets.entry[28][14]``
7      hclk    597    ``u_regfile.u_snapshot_crossing.snapshot[89]``
=====  ======  =====  ============================================================

Each chain is traced to its clock port through buffers and the clock gates, so no chain
mixes the clocks, and a chain that would end on a synchronizer stage takes another flop
last. Each ends in a lockup latch and an AND gate with ``scan_mode`` in place of the tie
cell on its ``scan_out`` pin. Three ``clk`` chains keep them shorter than the 2,520 flops
of the chains through the tiles. With bands of seven rows, the tree then left the 167
registers behind the two clock gates 0.19 to 0.23 ns behind the top region's mean, with
eight none. That band was chosen because it gave that figure, not for a cause that was
found, so a later change of placement can bring it back.

Sign-off's structure check then failed only on the four new lockup latches, which are now
listed under ``[[allow]]``, and passed (7 of 7), as did crossings with chain 7 ending on a
data register of the snapshot crossing.

Layouts with the tile of ``tile_late_derate``
---------------------------------------------

The new tile's views changed the top's timing, and the top was laid out again. Sign-off
(slack and electrical checks) read:

======  ================================================  ===============  ================  =================
layout  repair after routing                              flow's setup     sign-off setup    capacitance
======  ================================================  ===============  ================  =================
1       no margin                                         +0.02 ns         -0.188 ns, 11     66.55 fF (64)
2       capacitance margin 15% in every repair, late      -2.02 ns         --                --
        data derated by 1.06
3       capacitance margin 15% in every repair            -0.91 ns         --                --
4       as 3, setup margin 0.2 ns                         -2.10 ns         --                --
5       setup margin 0.2 ns                               +0.14 ns         -0.089 ns, 2      66.53 fF
6       setup margin 0.2 ns, 20% of slew and 15% of       +0.18 ns         -0.020 ns, 1      passes
        capacitance limits in hand
7       setup margin 0.3 ns, 30% and 15%                  +0.18 ns         +0.015 ns         66.66 fF
8       setup margin 0.3 ns, 30% and 25%                  +0.18 ns         +0.005 ns         65.5 fF
======  ================================================  ===============  ================  =================

The setup misses were the motor inputs into ``u_geometry.fan_motor``, where an
``sg13g2_a22oi_1`` drove 164 fF at 2.1 ns of slew; the capacitance miss is
``u_geometry.u_tilt_rev.u_macro/A_DOUT[14]``. Its pin lies 168 um from the SRAM's west
edge, and every repair put the buffer for it 264 um further east, beside its loads, where
the rows under the SRAM had room. Margins in every repair (2 to 4) added 315 buffers at
placement and took the reset synchronizer's paths into ``u_geometry`` 0.9 to 2.1 ns short.
Layout 8 is kept as run ``top_scan_chains``; its whole sign-off run is in
``runs/top_signoff_second.rst``.

Not done
--------

The SRAM output was not mended by placement (a register or buffer beside its pin). Layouts
6 to 8 differ in the margins alone, and the change between 6 and 7 that moved the SRAM
output back over its limit was not traced.
