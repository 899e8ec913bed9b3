Timing budgets
==============

``vsc_top`` and ``vsc_tile`` are timed apart, each against delays at its own ports. The
top's port budgets are fixed by the specification of the block's surroundings. The tile's
budgets are derived here so that one set holds in all four sites, whichever neighbour sits
at the far end of a bus. Both levels have two modes, ``func`` and ``shift``, selected by the
variable ``MODE`` in one constraint file for each level (``flow/constraints``).

Every port delay counts from the mean clock arrival at the registers of the level, not
from the clock pin, so a budget does not depend on the insertion delay of the level's
own tree.

Common settings
---------------

=========================  ===================  ===================
setting                    ``func``             ``shift``
=========================  ===================  ===================
``clk`` period             6.666 ns             40 ns
``hclk`` period (top)      16.666 ns            40 ns
uncertainty                0.2 ns setup,        0.2 ns setup,
                           0.05 ns hold         0.05 ns hold
derate                     5% early and late    5% early and late
``scan_mode``              held at 0            held at 1
``scan_en``                held at 0            free
input driver               ``sg13g2_buf_4``     ``sg13g2_buf_4``
output load                10 fF                10 fF
=========================  ===================  ===================

The derate applies to cells and nets alike. Clock ports have the same driver as data
ports. In ``shift`` both clocks run at 40 ns and scan enable is left free, so shift and
capture paths are both timed.

Clock budget
------------

The tile budgets rest on the clock plan for the whole die, which holds at every corner.

==========================================================  ==========
quantity                                                    limit
==========================================================  ==========
insertion from the clock pin to any register or SRAM        5.1 ns
spread of the mean arrivals of the five sites               0.2 ns
register arrival from its own site's mean                   0.15 ns
==========================================================  ==========

Two registers in neighbouring sites are therefore clocked at most 0.15 + 0.2 + 0.15 =
0.5 ns apart. The clock paths that the two sites do not share are about 2.4 ns long each,
and the 5% derate on them adds 2 x 0.05 x 2.4 = 0.24 ns, taken as 0.25 ns. A path
between sites is thus allowed a skew of s = 0.75 ns in either direction.

The tile's own timing already sees how far the register at its end lies from its site
mean, so counting the full 0.5 ns counts those 0.15 ns twice. That surplus is the margin
of the budgets below.

SRAM clock lead
---------------

Each SRAM's clock arrives ahead of the registers that take its read data, by a lead L
that the tree builds from cell delay. The lead helps the read path and the hold of the SRAM's
inputs, and costs the setup of those inputs. With the kit's SRAM views, the 5% derate and
the scan flop's setup, the paths bound it as follows:

=================================  ========================================  ================
path                               condition                                 bound on L
=================================  ========================================  ================
read data to its register, setup,  T - u - 1.05 x 5.29 - 0.37 - 0.05 + L     L >= -0.50 ns
slow corner                        >= 0
read data to its register, hold,   0.95 x 1.88 - L >= 0.05 + 0.05, the       L <= 1.7 ns
fast corner                        uncertainty and the register's hold
SRAM inputs, setup, slow corner    0.45 + d + 0.05 <= T - u - 0.85 - L,      L <= 4.0 ns
                                   with d <= 1.1 ns of hold delay
skew between any two sinks         0.15 + 0.2 + 0.15 + L <= 0.8              L <= 0.3 ns
=================================  ========================================  ================

The SRAM inputs' hold asks for t\ :sub:`hold` + 0.05 - L - (clock-to-output + wire) of
delay, up to 1.1 ns at the slow corner and 0.4 ns at the fast one without a lead, so a
lead saves hold delay but no path needs one. The paths alone would allow -0.5 to 1.7 ns.
The clock plan's skew limit of 0.8 ns between any two sinks binds first, and the plan sets
the SRAM ahead of, never behind, its read registers. The window is therefore 0 to 0.3 ns at
both corners. Because the lead is cell delay, it shrinks about 0.4 times from the slow
corner to the fast one; the tree aims at 0.15 ns at the slow corner (``SRAM_CLOCK_LEAD``),
which leaves about 0.06 ns at the fast one, inside the same window. The project's flat
timing holds every SRAM of both levels to the window at each corner, and sign-off's slack
at the SRAM pins shows the paths of the table met.

Top ports
---------

The top's budgets give the most of the period that the surroundings take (maximum) and
the least they guarantee (minimum, for hold).

============================================================  =====  ======  ===============  ========
ports                                                         dir    clock   max (ns)         min (ns)
============================================================  =====  ======  ===============  ========
``beam_data``, ``beam_valid``, ``beam_first``, ``beam_last``  in     clk     2.7              0.0
``beam_ready``                                                out    clk     2.7              0.0
``motor_*``                                                   in     clk     3.0              0.0
``vs_*``                                                      both   clk     3.6              0.0
``ahb_*`` (``ahb_hresetn`` included)                          both   hclk    7.5              0.0
``scan_en``, ``scan_mode``, ``scan_in``                       in     clk     20% of period    0.0
``scan_out``                                                  out    clk     10% of period    0.0
============================================================  =====  ======  ===============  ========

``rst_n`` has no clocked budget. It is asserted at any time and released through the
reset synchronizer, so its paths are bounded to one ``clk`` period (6.666 ns in ``func``,
40 ns in ``shift``), measured without clock latency, and have no hold check. In scan mode
the pin drives the resets directly and is held high by the tester during shift.

Clock domain crossings
----------------------

Commits, tilt accesses and snapshots cross between ``hclk`` and ``clk`` by four-phase
handshakes. The request and the acknowledge each pass a two-flop synchronizer (``vsc_sync``),
and the data waits in a held register that changes only while no transfer is in progress.
Every path from one clock to the other is bounded by one period of the receiving clock,
measured without clock latency, and has no hold check, because the receiver samples the held
data only after the synchronized request.

=================  ===============================  ===================
direction          what crosses                     bound
=================  ===============================  ===================
``hclk`` to clk    commit and tilt requests, data   one ``clk`` period
``clk`` to hclk    acknowledges, snapshot data      one ``hclk`` period
=================  ===============================  ===================

Tile bus ports
--------------

Each bus has one station per tile. A station input goes straight into a register (the
result input through one OR with the tile's own word), and a station output comes straight
from a register. So every bus path between two sites runs from a station register in one
tile through the channel to a station register in the next, and its timing splits into the
output part in the sending tile, the channel wire w and the input part in the receiving
tile.

Setup
~~~~~

With a period T, setup uncertainty u, input budget I and output budget O, the receiving
tile proves I + d\ :sub:`in` + t\ :sub:`setup` <= T - u, and the sending tile proves
d\ :sub:`out` <= T - u - O. The whole path needs
d\ :sub:`out` + w + d\ :sub:`in` + t\ :sub:`setup` <= T - u - s, which both proofs together
guarantee when

  I + O >= T - u + s + w = 6.666 - 0.2 + 0.75 + 0.1 = 7.32 ns

with 0.1 ns allowed for the straight channel wire. The budgets are split evenly,
I = O = 3.7 ns, which leaves 0.08 ns of margin and gives each side 2.77 ns inside the tile
for the clock-to-output delay, the wire across the tile, the hold delay, the OR and setup.

Hold
~~~~

With hold uncertainty u\ :sub:`h` and the minimum budgets I\ :sub:`min` and
O\ :sub:`min`, the receiving tile proves I\ :sub:`min` + d\ :sub:`in` >= t\ :sub:`hold` +
u\ :sub:`h` and the sending tile proves d\ :sub:`out` >= u\ :sub:`h` - O\ :sub:`min`. The
whole path needs d\ :sub:`out` + w + d\ :sub:`in` >= t\ :sub:`hold` + u\ :sub:`h` + s,
which holds when

  I\ :sub:`min` + O\ :sub:`min` <= u\ :sub:`h` - s = 0.05 - 0.75 = -0.70 ns

taking no credit for the channel wire. The allowance is shared evenly,
I\ :sub:`min` = O\ :sub:`min` = -0.35 ns. The receiving tile then needs
d\ :sub:`in` >= t\ :sub:`hold` + 0.05 + 0.35 ns, about 0.4 ns of delay between the port and
the station register at the fast corner, and the sending tile needs d\ :sub:`out` >= 0.40 ns
from its station register to the port. A station's output crosses most of the tile on its way
to the far edge, so the wire and its buffers give much of that delay, and the flow's hold
repair adds the rest on either side against the budgets at both corners.

Putting the whole allowance on the input side, as the first layouts did, asked for about
0.75 ns of hold delay at the fast corner on every station input. That is about 1.5 ns at the
slow corner, on paths that also carry the 3.7 ns setup budget, and the first tile missed both
by up to 0.5 ns. With the shared allowance neither side needs more than 0.4 ns.

The same split holds at the top's own stations: the result input from tile 0 and the bus
outputs to tile 0 are timed against the tile's timing views, which carry the tile's budgets,
and the project's flat timing checks every path between two sites at both corners.

Budgets
~~~~~~~

================================================================  =====  ========  ========
ports                                                             dir    max (ns)  min (ns)
================================================================  =====  ========  ========
``west_bw_*``, ``west_sd_*``, ``east_vr_*``, ``west_ctl_rst_n``   in     3.7       -0.35
``east_bw_*``, ``east_sd_*``, ``west_vr_*``, ``east_ctl_rst_n``   out    3.7       -0.35
``west_ctl_index``                                                in     0.5       0.0
``east_ctl_index``                                                out    0.5       0.0
================================================================  =====  ========  ========

The same values apply in both modes. The site index is tied at the top and settles once
after power-up, so its budgets are nominal. They keep the increment from ``west_ctl_index``
to ``east_ctl_index`` and the index arithmetic inside the tile bounded without a hold
delay, and leave synthesis no reason to hurry a signal that never switches.

Tile scan ports
---------------

The chains run east through the four tiles, each ending in a lockup latch at
``east_scan_out``, and return west through a combinational feedthrough in every tile.
``scan_en``, ``scan_mode`` and the test reset also pass each tile without a register. A
feedthrough path crosses up to four tiles, so no single input and output budget can chain
from site to site. Instead each tile's port-to-port path gets its own share, and the top
times the whole chain through the tiles' timing views.

In ``shift`` the budgets follow from the 40 ns period:

==============================================================================================  =====  ========  ========
ports                                                                                           dir    max (ns)  min (ns)
==============================================================================================  =====  ========  ========
``west_scan_en``, ``west_scan_mode``, ``west_scan_rst_n``, ``west_scan_in``, ``east_scan_ret``  in     30.0      0.0
``east_scan_out``                                                                               out    12.0      0.0
``east_scan_en``, ``east_scan_mode``, ``east_scan_rst_n``, ``west_scan_ret``                    out    6.8       0.0
==============================================================================================  =====  ========  ========

Each feedthrough gets 40 - 0.2 - 30.0 - 6.8 = 3.0 ns from port to port. ``scan_en`` reaches
tile 3 after the top's input budget of 8 ns, the top's own path and three tiles, about
20 ns in all, well inside the 30 ns that every tile assumes. The lockup latch opens on the
falling edge at 20 ns, so its path to ``east_scan_out`` has 40 - 0.2 - 12.0 - 20 = 7.8 ns,
and the next tile sees the data by 20 + 7.8 + w + s = 28.7 ns, inside its 30 ns. Because the
latch holds its data through the high phase, a chain input changes no sooner than half a
period after the capturing edge, and a minimum of 0 leaves that half period as hold margin.

In ``func`` scan enable and scan mode are constant and nothing beyond the tile reads the
chains or the test reset. Their inputs take 3.0 ns and their outputs 0.5 ns, which keeps the
feedthroughs below 2.97 ns and the lockup latch path below 6.666 - 0.2 - 3.333 - 0.5 =
2.63 ns.

Exceptions
----------

Every exception in the constraint files, and why it is true.

==================================================  ==================================================
exception                                           reason
==================================================  ==================================================
``set_max_delay`` from ``rst_n``, hold false        asynchronous assertion, release through the reset
                                                    synchronizer; bounded to one core period
``set_max_delay`` between ``hclk`` and ``clk``,     four-phase handshakes with held data, bounded to
hold false                                          one period of the receiving clock
case analysis on ``scan_mode``, ``scan_en``         constant in each mode by definition of the modes
case analysis on ``u_tile_*/west_ctl_index``        the site index is tied at the top and incremented
                                                    by each tile, a constant of each site
case analysis on ``u_tile_*/west_scan_mode``        the tiles' timing views carry no constant through
                                                    the scan mode feedthrough
false path through ``u_tile_*/west_scan_rst_n``     with scan mode at 0 each tile's reset mux takes
in ``func``                                         the station chain, so no register depends on the
                                                    test reset; ``shift`` times it at 40 ns
==================================================  ==================================================
