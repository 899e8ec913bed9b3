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
with ``s`` the sign of ``d`` and ``x = d[7:0] ^ {8{s}}``, ``{x, s} > {T, 0}``.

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
edits that ``flow/scripts/eco_diff.py`` derives from the synthesized netlists of release
1.0 and of the patched copy:

#. Registers of both netlists are paired by name. The fan-in cone of every register input,
   output port and macro input is hashed structurally down to register outputs, input
   ports and macro outputs. An endpoint whose hash differs, or which is new, is changed.
#. The changed endpoints' cones are taken from the patched netlist. A net of a cone whose
   hash equals a net of the released netlist is not copied: the released database's net
   at the same driver pin serves, as long as its driving cell still stands there. All
   other gates are copied into the released routed top under new names.
#. Cells that then drive nothing are removed, with the buffers that repair had added in
   their cones.
#. New cells are placed in free sites near their pins, with every unchanged cell locked.
   New registers are scan flops. Each domain's new flops are stitched as one group into a
   chain of their own clock domain, between two neighbouring flops of that chain, and each
   is hung on the nearest leaf of its clock's tree that has room.
#. Only the touched nets are routed (incremental global route, then detailed route). The
   routed repair stage then works on sign-off's parasitics, antennas are mended, the
   fill is redone and the GDS is written without timestamps. The result is a database of
   its own, ``build/eco1/``.

Sign-off
--------

``signoff/vsc_top_eco1.toml`` includes the locked limits of ``vsc_top``, reads the
patched copy's design description and compares the result with the released routed top
in its ``[frozen]`` table: ports, pins, pin order, outline, placement and clock tree,
with the removed cells and the new flops listed under ``except``. Its own targets are
goals set from the patch's size before the first run: no cell moved, and bounds on the
cells added and removed and the nets rerouted. Flat timing across both levels, the scan
shift of every chain, the four-state check, equivalence of the final netlist with the
patched RTL and the floorplan check run on the ECO top as on release 1.0.
