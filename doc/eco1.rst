ECO 1: motion-adaptive blend
============================

ECO 1 changes the sweep averager of release 1.0 (commit ``5286a69``) and is released as
1.1. A byte whose new and old samples differ by more than the staged setting ``BLEND_T``
is written as the new sample, and every other byte is blended with ``BLEND_W`` as before
(:doc:`specification`, section Averaging; :doc:`interface`, sections Register map, Commit
and Requests that meet). At the reset value of 255 the block behaves as release 1.0.

The change is made on the released top's routed database. The four tiles, the top's
outline, pins, power grid and clock tree stay as signed off, and so do the released RTL
and scripts, so ``make`` still rebuilds release 1.0 byte for byte.

RTL change
----------

The change stands as patches against release 1.0 in ``eco/eco1/``, applied in their
numbered order to a copy under ``build/eco1/src`` (``make eco1-src``). Nothing under
``rtl/`` changes.

==========================  ================================================================
unit                        change
==========================  ================================================================
``vsc_pkg``                 ``settings_t`` gains ``blend_t`` (8 bits) as its first field, so
                            every other field keeps its bit numbers and register names
``vsc_ahb_slave``           offset 0x03C is listed
``vsc_regfile``             ``BLEND_T`` staging register (reset 255), write and read-back;
                            the commit's hold register and the set taken by the ``clk``
                            domain grow by 8 bits with the struct
``vsc_column_scheduler``    none in the source; ``set_active`` grows with the struct
``vsc_sweep_averager``      ``threshold`` register (reset 255) loaded from
                            ``set_active.blend_t`` every cycle, beside ``weight``
``vsc_blend``               per byte, ``moved = |d| > T`` from the registered difference
                            ``d``, and ``blended = moved ? old + d : product``
==========================  ================================================================

The compare works on the blend register's outputs and runs beside the multiplier, so it
adds one multiplexer to the blend path's depth. ``|d| > T`` is formed without a negation:
with ``s`` the sign of ``d`` and ``x = d[7:0] ^ {8{s}}``, ``{x, s} > {T, 0}``. The blend of
release 1.0 (``product``) and the new result (``result``) are kept as nets of their own,
so that the change can be made between them on the released gates.

Synthesis of the patched copy adds 40 registers and no other register changes its name:

===================================================  ======  =======================
registers                                            domain  reset
===================================================  ======  =======================
``u_regfile.staging[163:156]``                       hclk    255
``u_regfile.u_commit_crossing.data_held[163:156]``   hclk    none
``u_regfile.set_pending[163:156]``                   clk     0
``u_scheduler.set_active[163:156]``                  clk     0
``u_averager.threshold[7:0]``                        clk     255
===================================================  ======  =======================

``set_pending`` and ``set_active`` reset to 0 with the rest of the set, and no sweep runs
until a commit has brought ``BLEND_T`` with it.

Layout change
-------------

No tool computes a functional patch, so ``flow/scripts/eco1.tcl`` makes it from a list of
edits that ``flow/scripts/eco_diff.py`` derives from the released top's routed netlist and
the patched copy's synthesized netlist (``make -f flow/Makefile eco1``):

#. Registers of both netlists are paired by name. Both netlists are simulated over 16,384
   patterns, with every register output, macro output and input port drawn at random by
   its name, a quarter of the patterns each evenly, as small numbers, with sparse ones and
   with sparse zeros, so that decoded addresses occur. Structure cannot be compared,
   because synthesis of the patched copy rebuilds most of the averager differently.
#. The released nets equal to the kept ``product`` bytes give their loads to a copy of
   the ``result`` bytes' cones (the rectification). The released netlist is simulated
   again with them so replaced. Every register, macro and output port input whose value
   still differs, and every input of a new register, is changed: 130 inputs, of which 120
   belong to the 40 new registers, the others being ``ahb_hrdata[7:0]``, ``access`` and
   ``error_first`` of the AHB-Lite slave.
#. The changed inputs' cones and the result bytes' cones are copied from the patched
   netlist under new names. A released net with the same values (or their complement,
   through a new inverter) serves instead, when its driving cell stands in the routed
   netlist and it lies at most six levels deeper than the patched net. The released blend
   bytes lie three to five levels deeper than the patched ones, counting the repair's
   inverter pairs, and met the clock as they stand.
#. Cells that then drive nothing are removed, with the buffers that repair had added in
   their cones.
#. New cells are placed near their pins with every released cell locked. New registers
   are scan flops. Each one hangs on the nearest leaf of its clock that has no clock gate
   above it, clocks flops alone, is driven by an inverter of strength 4 or more and drives
   fewer than the 8 sinks that the limits allow, and takes the scan enable of the flop
   beside it. Each register's new bits are stitched as one group into a chain of their
   clock domain, ahead of the nearest flop whose scan input comes from another flop of
   that domain.
#. The patch's cells are sized and buffered on placement parasitics with every released
   cell held, and legalized again. Only the touched nets are routed (incremental global
   route, then detailed route). The top's routed repair stage then works on extracted
   parasitics with the released cells and tie cells held, antennas are mended, the fill is
   redone and the GDS is written without timestamps. The result is a database of its own
   under ``build/eco1/``.

The simulation can take two different functions as equal when they differ only in cases
that no pattern reaches. The equivalence check of the final netlist with the patched RTL
decides whether every reused net is right.

Sign-off
--------

``signoff/vsc_top_eco1.toml`` includes the locked limits of ``vsc_top``, reads the
patched copy's design description and compares the result with the released routed top
in its ``[frozen]`` table: ports, pins, pin order, outline, placement and clock tree,
with the removed cells and the new flops listed under ``except``. Its own targets are
goals set from the patch's size before the first run: no cell moved, at most 2,200 cells
added, 900 removed and 3,600 nets rerouted. ``flow/scripts/eco_frozen.py`` writes the
removed cells and the new flops into the ``except`` list from the ECO stage's record. Flat timing across both levels, the scan
shift of every chain, the four-state check, equivalence of the final netlist with the
patched RTL and the floorplan check run on the ECO top as on release 1.0.
