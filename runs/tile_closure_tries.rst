Tile closure tries
==================

Run ``tile_signoff_first`` left the routed tile of run ``tile_corridor`` with four
sign-off misses: setup -0.482 ns (``u_read_window.fill_q`` to ``window_q``), hold
-0.075 ns on the station inputs, 242 ps of clock-pin slew at typical, and three ports
without a buffer. Fifteen layouts from the same netlist and one engineering change on the routed database
tried to close them. One, ``tile_late_derate`` (D1 below), came out better than
``tile_corridor`` at sign-off and is now the tile's layout: its repair after routing
derates late data by 1.06. It still misses setup by 0.497 ns on the same path, and hold,
clock-pin slew and two port buffers less badly, so the misses stay in
``signoff/pending``.

Causes found
------------

- Clock-pin slew. The tree builder left registers 300 to 440 um from their leaf buffer
  where the rows beside them were full (one leaf at y = 570 um drove registers at
  y = 850 to 873 um). The clustering diameter option of the tree step did not change
  this: with it, a register still sat 428 um from its leaf.
- Ports. After the tree, repair took the buffers off three output ports, and on the
  input side ``west_bw_data[63]`` went straight from its pin on the west edge to a hold
  delay cell 1,300 um away. The tile's view then gives that pin 211 fF, which the top
  reads as 311 fF on the driving tile's output.
- Setup and hold at sign-off. Sign-off times the slow corner at 1.12 and the fast
  corner at 0.88 times the extracted capacitance. The station paths cross the tile on
  long wires and need about 0.7 ns of hold delay at the fast corner, so their delay
  moves with the capacitance more than any other path's: a layout whose repair read
  1.12 at both corners left them at -0.44 ns of hold at sign-off.

Layouts
-------

Slacks after the tree and after routing are the flow's (setup and hold, ns); sign-off
slacks are setup at the slow corner and hold at the fast corner.

=====  ===============================================  ==============  ==============  ===============
run    change from ``tile_corridor``                    after the tree  after routing   sign-off
=====  ===============================================  ==============  ==============  ===============
E1     tree clusters at most 60 um across               -0.10, +0.06    not run         --
E2     estimates at 1.12 and 0.88 times the             -0.16, +0.08    -0.32, hold     --
       capacitance per corner                                           -0.47 routed
E3     every port keeps a buffer (repair setting)       -0.10, +0.10    -0.49, -0.41    -0.719, -0.451
V1     E1, E2 and E3                                    -2.02, +0.05    stopped         --
V2     V1, with the layout tool aiming at sign-off      -19.5, +0.10    stopped         --
C1     E2, E3, clock tree evened out after routing      -0.33, +0.07    -0.19, -0.53    stopped
T1     E2, registers moved to nearer leaves, port       +0.03, +0.13    +1.10, +0.11    +0.708, +0.094
       buffers fixed                                                                    (not valid)
T3     T1 mended, west input buffers at their pins      -1.54, +0.08    stopped         --
T3b    T1 mended                                        -0.75, +0.06    stopped         --
T4     nearer leaves and leaf buffers moved, E3,        -0.46, +0.01    -0.33, -0.03    --
       nominal estimates
T5     T4 with E2                                       -0.75, +0.10    hold -0.52      stopped
R1     repair after routing on rules with 1.12 times    --              -0.41 at 1.12   -0.491, -0.438
       the capacitance, margins 0.05 and 0.1
T7     nearer leaves (registers only) and E3            -0.15, +0.10    -0.385, -0.41   --
D1     repair after routing with late data derated      -0.10, +0.10    -0.059, +0.011  -0.497, -0.039
       by 1.06                                                          (derated)
D2     the same at 1.12, hold margin 0.08               --              -0.516, -0.059  stopped
       (from D1's global route)                                         (derated)
=====  ===============================================  ==============  ==============  ===============

T1's figures are not valid. Its leaf script treated a clock buffer as a register and hung
it on its own output net, which made a loop through the window clock gate's leaf. The
window registers were then unclocked, so their paths went untimed in the flow and at
sign-off alike, and its slack, clocks and electrical checks passed on that account. The
equivalence check of the routed netlist found the loop:

::

    Verdict: REJECTED (exit 3): combinational-loop the candidate alone has a loop of gates, through clknet_leaf_1_clk

The script was mended (only flops' clock pins move, and a leaf that feeds a buffer, a
clock gate or an SRAM is left alone), and T3 to T7 ran with it.

With the registers near their leaves the clock-pin slew fell to 95 ps in T1, but moving
registers and leaf buffers after the tree upset its balance, and every such run ended
with the station inputs missing setup and hold together after routing, by 0.3 to 0.5 ns
each. Kept port buffers had the same outcome without any change to the tree. The
station paths need a different floorplan or budget, which this pass did not reach.

Engineering change at sign-off's corners
----------------------------------------

A scripted change on the routed ``tile_corridor`` database read the open extractor's
parasitics of the routed tile at 1.12 and 0.88 times their capacitance, per corner, and
timed them in the layout tool. It then read setup -0.483 ns and hold -0.023 ns, where the
same tool on its own extraction (with the same scaling, as in the flat timing) reads
-0.155 ns. The layout tool's extraction reads the channel paths 0.33 ns faster than
sign-off's, which is why every repair in the flow stops short of sign-off on them.

The change added a buffer at every port that met logic (92 ports, the three that sign-off
names among them), repaired setup and hold, and routed 1,231 nets again. Sign-off then
passed the electrical check but read setup -2.615 ns on the station inputs behind the new
buffers, -0.836 ns on ``fill_q`` to ``window_q``, hold -0.074 ns and 275 ps of clock-pin
slew. The buffers were placed after the repair, which therefore never saw them, and the
repair's own estimates of changed nets were far from the extractor's. It was not kept.

Late data derated in the repair
-------------------------------

Since the repair's extraction is the faster one, D1 kept every setting of
``tile_corridor`` and only derated late data by 1.06 in the repair after routing, so that
long paths are repaired further in proportion to their delay. Sign-off then read:

================================  ========================  ========================
figure                            ``tile_corridor``         D1 (``tile_late_derate``)
================================  ========================  ========================
setup, slow corner                -0.482 ns, 169 ends,      -0.497 ns, 56 ends,
                                  -29.09 ns in all          -5.92 ns in all
hold, fast corner                 -0.075 ns, 117 ends       -0.039 ns, 23 ends
removal, fast corner              -0.033 ns                 -0.036 ns
clock-pin slew at typical         242 ps, 29 pins           228 ps, 34 pins
ports without a buffer            3                         2
================================  ========================  ========================

The worst path is still ``u_read_window.fill_q[2][8]`` to ``window_q``, where inverters and
buffers of drive 2 carry 190 to 280 fF across the channels. At 1.12 (D2) the repair could
not meet the derated setup and hold together and ended 0.5 ns short of both, so it was
stopped.

Not done
--------

The change with the port buffers placed at their pins before the repair, and with the
open extractor run again between rounds, was not tried. No run was taken to a whole
sign-off run. The station inputs' 0.7 ns hold budget (:doc:`../doc/budgets`) was not
revisited.
