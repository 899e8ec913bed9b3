ECO 1 on the released top
=========================

ECO 1 adds ``BLEND_T`` to the sweep averager on the routed top of release 1.0 (commit
5286a69), whose GDS was rebuilt first with its release checksum
(``7649fae214a235b34cb756679f63a24d``). The stage is ``make -f flow/Makefile eco1``
(documentation, ECO 1: motion-adaptive blend). It ran twelve times, each time from the released database, at eight
threads, about 1.5 minutes a run. Slacks in the table are those of the top's routed
repair at the end of the stage, except where sign-off is named.

====  ==================================================  =======  =======  =====================
run   change                                              copied   removed  result
====  ==================================================  =======  =======  =====================
1     inputs compared by structural hash                  23,378   --       5,806 inputs changed;
                                                                            not laid out
2     inputs compared by simulation, reference the        1,557    624      sign-off: setup
      released synthesized netlist                                          -2.88 ns, gate-level
                                                                            runs fail, 136 nets
                                                                            without parasitics
3-5   leaf choice: pre-legal place, pinned beside the     1,557    624      clock slew 387 and
      leaf, strong leaves only; tie cells held                              473 ps, then none;
                                                                            frozen clock tree
                                                                            down to the 40 flops
6     reference the routed netlist, reused nets at most   1,697    652      repair -6.37 ns,
      two levels deeper                                                     cells 307 um from
                                                                            their place
7     six levels, complements through an inverter         1,025    416      sign-off setup
                                                                            -2.19 ns
8     rectification of the blend bytes, leaves under the  787      148      sign-off setup
      fanout limit                                                          -1.58 ns
9     patch sized on placement parasitics before the      787      148      sign-off setup
      route                                                                 +0.330 ns, 155 nets
                                                                            without parasitics,
                                                                            50 released cells
                                                                            moved
10    released cells locked through that repair, new      787      148      sign-off setup
      flops named with escaped brackets                                     +0.233 ns, hold
                                                                            +0.132 ns, frozen
                                                                            passes; 15 loops,
                                                                            30 registers differ
11    only the first net of each chain of equal blend     797      98       sign-off setup
      bytes rectified                                                       +0.318 ns, hold
                                                                            +0.123 ns,
                                                                            equivalence and
                                                                            structure pass
====  ==================================================  =======  =======  =====================

Causes and fixes
----------------

Synthesis of the patched copy rebuilds most of the averager, the scheduler and the
register file differently from release 1.0, so a structural comparison called 5,806
inputs changed. Simulating both netlists over 16,384 patterns, drawn per bus so that
decoded addresses occur, found the 258 inputs that the RTL change reaches.

With the released synthesized netlist as the reference, a net was reused by the name of
its driving cell in the routed netlist. The released repair had remapped some of those
cells, so the copied cones read wrong values, and every bench run failed on the final
netlist in sign-off's gate-level simulation (for example ``register 0020 reads 000000f0,
expected 00000000``). The routed netlist is now the reference.

A net cut from the middle of the released adder left the copied rest of the adder behind
it, a path of 32 levels that missed by 2.88 ns. The patched copy now keeps the blend of
release 1.0 and the result as nets of their own, and the released nets equal to the blend
bytes hand their loads to the copied result. The write queue, its select trees and the
multiplier then stay as released: 130 inputs change instead of 258, and 787 cells are
copied.

Long wires from displaced cells were the remaining misses: the top's routed repair gave
up with the clock "out of reach". The patch's own cells are now sized and buffered on
placement parasitics before the route, with every released cell locked and held.

New flops named with bare brackets were read as bus bits on sign-off's extraction, which
left 155 nets (their clock leaves, scan enables and data) without parasitics. Their
names now carry escaped brackets as every released register does. Leaves with more than 8
sinks failed the fanout limit, and the small leaves at the tree's edges, driven by
inverters of strength 1, gave 473 ps of clock slew to far sinks; a leaf now qualifies
only below 8 sinks and with a driver of strength 4 or more.

Run 10 rectified every released net equal to a blend byte or its complement, and so also
the repair's inverters behind the first one. A copied cone read such an inverter, whose
input then came from the copied result: 15 combinational loops, and 30 write queue
registers whose next state differed from the patched netlist in sign-off's equivalence
check. Only the first net of each chain is now rectified, and the buffers and inverters
behind it carry the new value on.

The frozen check counted a clock tree change at ``u_geometry.u_tilt_rev``: the repair had
split a released tie cell's fanout at that SRAM's pins. Released tie cells are now held
through the repair.

Run 12 only grouped each register's new bits again: their escaped names had made every new
flop a group of its own, stitched at 40 places, which the chain growth check of
``make scan-sim-top-eco1`` failed although the shift passed. It now adds 24 flops to chain
4 and 16 to chain 7.

Sign-off of run 12
------------------

``signoff run signoff/vsc_top_eco1.toml -j 10 --record`` on run 12 (run ``eco1_signoff``)
ended with::

    PASS  frozen       7 of 7 items passed, 546 s
    PASS  gatesim      24 of 24 items passed, 800 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vsc_top_eco1: 31 passed; not applicable: rebuilt, faults, record

=================================  ======================  ======================
figure                             release 1.0             ECO 1 (run 12)
=================================  ======================  ======================
setup, slow corner                 +0.314 ns               +0.348 ns
hold, fast corner                  +0.123 ns               +0.132 ns
clock-pin slew                     49 ps                   66 ps
IR drop                            0.90%                   0.90%
power, ``workload``, typical       218.29 mW               219.03 mW
cell area                          746,976 um2             760,067 um2
cells added, removed, moved        --                      1,291, 98, 0
cells resized                      --                      0
nets rerouted                      --                      2,586
mutants                            29 of 30, 20 of 20      29 of 30, 20 of 20
DRC, LVS                           clean                   clean
=================================  ======================  ======================

The project's own checks on run 12: the scan shift of every chain and its growth check
pass, flat timing passes all 33 rows, the four-state check passes on the patched RTL and
its synthesized netlist, and equivalence proves the patched RTL equal to its synthesized
netlist and that equal to the routed ECO top register by register. The floorplan check
finds the top region at a utilization of 0.723, over the 0.72 of its planned band; the
released cells may not move, so the miss stands in ``signoff/pending``.

Figures of run 11
-----------------

From the ECO stage's log and sign-off's frozen and slack checks:

=================================  ==============================  =====================
figure                             release 1.0 (``6_final``)       ECO 1, run 11
=================================  ==============================  =====================
cells added, removed, moved        --                              1,319, 98, 0
cells resized                      --                              0
nets rerouted                      --                              2,676
rectified nets, loads moved        --                              64, 76
setup, slow corner                 +0.314 ns                       +0.318 ns
hold                               +0.123 ns                       +0.123 ns
=================================  ==============================  =====================

The goals set before the first sign-off were no cell moved, at most 2,200 cells added,
900 removed and 3,600 nets rerouted. Run 2 would have missed the rerouted nets (4,709);
run 11 meets all four.

Sign-off with the threshold's edges
-----------------------------------

Review finding RV-5 asked for the threshold's reset edge in the ECO 1 case. The model's
``blend_threshold`` case now adds four sweeps over a 16-word volume whose bytes are 0 or
255 (255 over 0 at threshold 255, which must blend; 255 over 0 and 0 over 255 at threshold
254, which must take the new sample; 0 over the initial store at threshold 0) and blends
sweeps 3 to 8 with a second weight, 178 (``doc/verification.rst``, section ECO 1). A compare
that is ``>=`` at threshold 255 alone passed the released case and fails the new one in all
16 writes of the threshold-255 sweep; the plain ``>=`` fails as before. The layout is
unchanged (ECO top GDS ``811e015a1a0bdc62d087815a4107a6e7``). The ECO top's sign-off ran
again with ``--record`` (run ``eco1_signoff_second``) and gave SIGNOFF PASS with 31 checks:
bench 16 of 16 runs, setup +0.348 ns, hold +0.132 ns, 219.03 mW, the same figures as the
first sign-off, so ``runs/signoff.csv`` did not change.
