ECO 2: commit-done interrupt
============================

ECO 2 adds the commit-done interrupt to the top of release 1.2 (commit ``f1b2c2e``) and is
released as 1.3. ``IRQ_STATUS.COMMIT_DONE`` is set at the ``hclk`` edge at which
``COMMIT_BUSY`` falls, ``IRQ_ENABLE`` gains the same bit, and ``ahb_irq`` becomes the OR over
bits 0 to 2 (:doc:`interface`, section Commit-done interrupt). The base layers of release
1.2 are taken as taped out, so the change is made in metal alone on the top's spare cells.
The tile, the top's cells and their places, fill included, and the outline, pins and power
grid stay as in release 1.2.

RTL change
----------

The patch ``eco/eco2/1_rtl.patch`` applies after the patches of ECO 1 to a copy under
``build/eco2/src`` (``make eco2-src``), so ``rtl/`` and ``eco/eco1/`` stay as released.
Only ``vsc_regfile`` changes. The commit crossing's ``done`` output, open until release 1.2,
is the set term of the new bit. It is high in the ``hclk`` cycle before the edge at which
``busy`` falls, and only while the request of release 1.2's handshake stands, so an ignored
commit and the late acknowledge of a commit cut short by ``ahb_hresetn`` cannot raise it.

Synthesis of the patched copy adds two registers, both ``hclk`` registers reset by
``ahb_hresetn``: ``u_regfile.irq_status[2]`` and ``u_regfile.irq_enable[2]``. In the layout
they are spare flops that keep their spare names, since a renamed cell counts as removed and
added, and their output nets take the names of the synthesized registers' outputs so that a
proof can pair them by net.

Logic
-----

With ``S`` and ``E`` the two new registers, ``W`` bit 2 of the write data, and the decodes
and the ``done`` term taken from nets of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - signal
     - function
     - release 1.2 nets
   * - ``E`` next
     - ``write_irq_enable ? W : E``
     - ``_24470_`` (select)
   * - ``S`` next
     - ``(S & ~(write_irq_status & W)) | done``
     - ``_24454_``, ``_17143_``
   * - ``ahb_irq``
     - ``ahb_irq`` of release 1.2 ``| (S & E)``
     - ``net6509``
   * - ``ahb_hrdata[2]``
     - ``ahb_hrdata[2]`` of release 1.2 ``| (read & index is 2 or 3 & (index[0] ? E : S))``
     - ``eco1_net_39``, ``_24453_``, ``eco1_net_1``

``W`` is ``net6307``, the output of the port buffer of ``ahb_hwdata[2]``. ``_24470_`` and
``_24454_`` are the write decodes of ``IRQ_ENABLE`` and ``IRQ_STATUS`` that the bits of
release 1.2 use, ``_24453_`` is low for index 2 and 3, ``eco1_net_1`` is the inverted read
strobe, and ``_17143_`` is ``req & ack_seen & engaged_seen`` inside the commit crossing,
which is ``done`` itself. ``ahb_hrdata[2]`` and ``ahb_irq`` are cut between their last gate
and the port buffer, and the port buffers take the new nets.

Spare cells
-----------

The clusters nearest ``u_regfile``'s interrupt registers are ``spare_c09`` (67 um north of
them) and ``spare_c02`` (near the ``ahb_irq`` port buffer, 158 um south). One cluster has
one multiplexer, one OR gate and two NAND gates, which is one OR gate short, so the
interrupt's OR stands in ``spare_c02`` and everything else in ``spare_c09``. Each flop's
inverted output serves the gates that need ``~S`` or ``~E``, which saves two inverters.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - function
     - spare cell
     - inputs
   * - register ``S``
     - ``spare_c09_sdfrbp_0``
     - D from the OR gate below
   * - register ``E``
     - ``spare_c09_sdfrbp_1``
     - D from the multiplexer
   * - ``E`` next
     - ``mux2_0``
     - ``E``, ``W``, select ``_24470_``
   * - ``S`` kept
     - ``a21oi_0``
     - ``W``, ``_24454_``, ``~S``
   * - ``S`` next
     - ``or2_0``
     - ``S`` kept, ``_17143_``
   * - ``S & E``
     - ``nor2_0``
     - ``~S``, ``~E``
   * - ``ahb_irq``
     - ``spare_c02_or2_0``
     - ``net6509``, ``S & E``
   * - ``~(index[0] & E)``
     - ``nand2_0``
     - ``access_index[0]``, ``E``
   * - ``index[0] ? E : S``
     - ``o21ai_0``
     - ``access_index[0]``, ``~S``, ``~(index[0] & E)``
   * - read of index 2 or 3
     - ``nor2_1``
     - ``_24453_``, ``eco1_net_1``
   * - bit 2 of the new registers
     - ``and2_0``
     - read of index 2 or 3, ``index[0] ? E : S``
   * - ``ahb_hrdata[2]``
     - ``inv_0``, ``inv_1``, ``nand2_1``
     - ``eco1_net_39``, the AND gate, the two inverters

Cells without a cluster name are in ``spare_c09``. The change takes 12 gates and two flops.
``spare_c09`` keeps its XOR gate, buffer and delay cell, and ``spare_c02`` all but its OR
gate. ``flow/vsc_top/eco2_connections.csv`` lists every pin that the change joins, with the
pin that drives each net of release 1.2, which the stage checks before it changes anything.

Each flop's clock pin goes to the nearest ``hclk`` leaf with room, the reset pin to the
nearest ``ahb_hresetn`` net with room, and the scan enable to the nearest scan enable net
with room, each among the nets of the register file's AHB-Lite registers (``irq_*``,
``staging``, ``tilt_ctrl_*``). A net has room while it drives fewer than eight sinks, the
limits' fanout, and a leaf takes a sink only from a strong driver and only where it clocks
flops alone, as in ECO 1. The stage chose these nets (the distance is from the spare flop
to the nearest released flop on the net):

=========================  ========================  ===============  ===============
flop                       clock leaf                reset            scan enable
=========================  ========================  ===============  ===============
``spare_c09_sdfrbp_0``     ``clknet_leaf_45_hclk``,  ``net45041``,    ``net41852``,
                           26 um                     26 um            26 um
``spare_c09_sdfrbp_1``     ``clknet_leaf_32_hclk``,  ``net45031``,    ``net41789``,
                           102 um                    102 um           133 um
=========================  ========================  ===============  ===============

The second flop stands 76 um north of the first, where the cluster's rows had room in
release 1.2, so its nearest leaf with room is farther away. Each leaf keeps a strong driver
and seven sinks.

.. image:: images/vsc_top_eco2.png
   :width: 420

The part of the top region that the change takes (x 280 to 560 um, y 20 to 360 um, run
``eco2_stage_named``): the 14 spares and the released cells that the connection list names,
with the wires of every net on their pins, clock leaves and resets included.

Scan
~~~~

Both flops join the ``hclk`` chain (chain 7) where it passes ``u_regfile.irq_enable[1]``.
``S`` takes that flop's output as its scan input, ``E`` takes ``S``, and
``u_regfile.tilt_ctrl_index[2]``, the flop that followed ``irq_enable[1]``, takes ``E``.
Chain 7 grows by two flops and every other chain keeps its length and order.

Ties
~~~~

Every spare input was tied low through its cluster's tie cells, six inputs a tie. A used
input leaves its tie. Four of ``spare_c09``'s seven tie cells lose every load (ties 0, 1, 5
and 6) and keep their nets with the driver alone, because sign-off counts a cell with no
pin joined as removed from the netlist. A first layout that disconnected them gave
``cells_removed`` 4. ``spare_c02``'s ties keep loads.

Hold
~~~~

Every new path is an ``hclk`` path of at most three gates between flops of the register
file, or from a port buffer. At the fast corner the least hold slack of a new path is
+0.144 ns, on the scan path from ``S`` to ``E`` across two leaves (flat timing of release
1.3, which reports the paths through the cells of the change apart), so no delay is needed. A
miss would be mended with the cluster's one delay cell (``spare_c09_delay_0``) by three
lines of the connection list: the delay cell's input on the net that misses, its output on a
new net, and the missing pin moved to that net. Each cluster has one delay cell, so a second
miss takes a cell of another cluster.

Routing
~~~~~~~

The stage starts from the routed database of release 1.2. It lifts the ties and makes the
connections. A net of release 1.2 that only gains pins keeps its wire, and the route adds
the branches to the new pins. A net that loses a pin has its wire removed, since that wire
still reaches the pin that another net now holds: the eight tie nets that give up inputs,
``net6509`` and ``eco1_net_39`` at the port buffers, and ``irq_enable[1]`` in the scan
chain, 11 nets in all. Every net whose pins changed keeps to Metal2 to Metal4 (the setting
``ECO2_LAYERS`` of ``flow/Makefile``), in both routers, through the layout tool's own command
for a net's layers, which stands in a hook of ``tools/``. Incremental global routing and
detailed routing then route those nets alone, and the router may move released wires aside
where it needs their tracks. No cell is added, so an antenna
that routing cannot mend has no diode: the global router first changes layer on the long
wire (a jumper), and a net that still breaks the rule would be split with the cluster's free
buffer (``spare_c09_buf_0``) by lines of the connection list. The stage fails if a cell was
added, removed, moved or resized.

The change touches about 40 nets: 16 new ones, 13 to 16 nets of release 1.2 that gain or
lose a pin (the write data, three decodes, ``done``, the read strobe, ``access_index[0]``,
the two nets cut at the port buffers, the scan net after ``irq_enable[1]``, and one or two
each of clock leaves, resets and scan enables), and the eight tie nets that lose loads.
In the spares stage of the top the router moved about one released net aside for each new
net (392 new nets, 786 rerouted), so about 80 nets are expected, and the sign-off's goal for
``nets_rerouted``, set before the first run, is 150.

Sign-off
--------

``signoff/vsc_top_eco2.toml`` includes the locked limits of ``vsc_top_eco2`` (those of
``vsc_top``), reads the tile of release 1.2 by its views and GDS, and takes the synthesized
patched copy as the reference for equivalence. Its ``[frozen]`` table starts from the
routed top of release 1.2 and keeps the ports, pins, pin order, outline and base layers.
The sign-off holds the layers that the table's ``layers`` list names unchanged, so the list
names those that the change leaves alone (``Cont``, ``Via4``, ``Metal5``, ``TopVia1``,
``TopMetal1``, ``TopVia2``, ``TopMetal2``), not those that it changes. Its goals are 0 cells added, removed, moved and
resized, and at most 150 nets rerouted.

Masks
~~~~~

The change draws and removes wires on Metal1 to Metal4 and their vias Via1 to Via3, seven
masks. Via4, Metal5, Cont and the layers above Metal5 stay as taped out, and the sign-off's
``[frozen]`` table holds them. Metal4 and Via3 cannot be held: the wires that the stage must
remove reach Metal4 (``net6509``, ``eco1_net_39`` and the ties ``spare_c09_tie_5`` and
``spare_c09_tie_6``), so Metal1 to Metal4 and Via1 to Via3 change whatever the new routes
take.

The first layouts of the stage changed nine masks, with Metal5 and Via4 on seven nets
(``_17143_``'s route, the clock leaf ``clknet_leaf_32_hclk``, ``eco1_net_1``,
``eco1_net_39``, ``net6509``, ``access_index[0]`` and the ``S & E`` net to ``spare_c02``).
Two tries to keep them below Metal5 failed: a top routing layer of Metal4 for the whole
route makes the router take every released Metal5 wire for a violation (12,227 left after
three rounds), and a global route without room on Metal5 still gave detailed routes there.
The third try, the stage as it stands, keeps the wires of the nets that only gain pins and
bounds the layers of the changed nets alone, and leaves Metal5 and Via4 unchanged
(`ECO 2 stage and sign-off <../runs/eco2.rst>`__, run ``eco2_metal4``). GatPoly is not a
layer of the layout and is held by ``base_layers``.
