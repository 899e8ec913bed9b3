ECO 3 stage, fill and sign-off
==============================

The stage ``eco3`` (``make -f flow/Makefile eco3-routed``, four threads) starts from the routed
top of release 1.3 (GDS ``3bfe6056dca489527cf52a8a058ef030``) and joins eight spare cells of
clusters ``spare_c03``, ``spare_c08``, ``spare_c14`` and ``spare_c22`` by the connection
list. A run of the stage, the finish and the GDS merge takes about two minutes, and the fill
of the changed top (``fill-eco3``) about three, so each layout went to the sign-off's quick
checks and the project's own checks before the whole sign-off.

Runs
----

==========================  ===================================================================
run                         what it showed
==========================  ===================================================================
``eco3_stage_first``        65 connections, 69 nets routed, 33 of them cleared, 0 router and
                            antenna violations, no cell added, removed, moved or resized.
``eco3_try1``, ``_try2``    ``equiv`` PASS in 16 s against the synthesized ECO 3 copy.
(sign-off, partial)         ``crossings`` FAIL: four crossings from ``u_reset_sync.stage2``
                            into the new flops had no entry. Listed as ``reset`` crossings,
                            PASS.
``eco3_try3``               ``frozen`` FAIL on ``Via4`` and ``Metal5``: five nets of release
                            1.3 with wire there (``_21757_``, the CORDIC's ``busy`` and
                            ``done``, and the two scan nets before the new flops) gained a pin
                            and, bounded to Metal4, were routed anew.
``eco3_stage_second``       The idle term by a multiplexer on the done flop's ``Q_N``, the
                            ``GAP_CHECK`` decode from a buffered copy, scan insertion points
                            whose nets stay below Metal5. 67 connections, 70 nets.
``eco3_try4``               ``frozen``, ``equiv``, ``crossings``, ``slack`` PASS (setup
                            +0.254 ns, hold +0.132 ns); ``electrical`` FAIL, fanout 9 on
                            ``load_slew42974``, the first buffered copy of the decode.
``eco3_stage_third``        The decode from ``net42975``, which had room.
``eco3_try5``,              ``structure``, ``placement``, ``grid``, ``antenna``, ``frozen``
``bench_eco3``              PASS; lock, design, bench with ECO 3's six runs, coverage and
                            mutants PASS.
``eco3_checks_third``       ``scan-sim-top-eco3`` FAIL: ``chain 5 reaches nothing after 272
                            flops``. The buffer ``fanout42160``, whose input the change moved
                            to the gated select, also gave ``u_scheduler.front[9]`` its scan
                            input. The functional proofs hold scan at 0 and passed.
``eco3_stage_fourth``       ``front[9]``'s scan input on the first gap flop itself. 68
                            connections, 71 nets routed, 34 cleared, 0 violations. Every own
                            check and ``-bad`` twin passed. The whole sign-off, stopped after
                            its timing checks: setup +0.254 ns, the worst ``clk`` path
                            +0.270 ns from ``u_scheduler.state[1]`` through the new select
                            to ``front[9]``. The hand-off views read back in a plain session
                            gave -0.082 ns there at the slow corner: ``GAP_CHECK`` crossed the
                            350 um to the front logic through the released ``nand2_1``
                            (0.56 ns into 65 fF) and a ``buf_1`` (0.43 ns).
``eco3_stage``              The stage as it stands: ``GAP_CHECK`` decoded again in
                            ``spare_c16_nand2_0`` beside the state register. 71 connections, 74
                            nets routed, 35 cleared, 0 violations, no cell added, removed,
                            moved or resized; GDS ``812b1badfad928fc6be61ce8e1a74e24``, filled
                            ``1610849642996b45e40a4b97f2782540``.
``eco3_try6``               ``frozen``, ``equiv``, ``crossings``, ``electrical``, ``slack``
                            PASS; setup +0.347 ns, hold +0.132 ns, as in release 1.3.
``eco3_checks``             Every own check of release 1.5 and its ``-bad`` twin on
                            ``eco3_stage`` (below).
``eco3_layers_probe``       A copy of the configuration with every layer in ``layers``, run
                            for ``frozen`` alone: seven masks change (below).
==========================  ===================================================================

Connections found by the stage
------------------------------

==============================  =======================  =============  =========
pin                             net                      kind           distance
==============================  =======================  =============  =========
``spare_c03_mux2_0/A0``         ``net4011``              tie high       26.10 um
``spare_c08_sdfrbp_0/D``        ``net4947``              tie high       41.64 um
``spare_c08_sdfrbp_0/CLK``      ``clknet_leaf_44_hclk``  ``hclk`` leaf  194.76 um
``spare_c08_sdfrbp_0/RESET_B``  ``net43417``             core reset     148.68 um
``spare_c08_sdfrbp_0/SCE``      ``net50961``             scan enable    122.82 um
``spare_c08_sdfrbp_1/CLK``      ``clknet_leaf_48_hclk``  ``hclk`` leaf  155.10 um
``spare_c08_sdfrbp_1/RESET_B``  ``net43417``             core reset     98.82 um
``spare_c08_sdfrbp_1/SCE``      ``net50961``             scan enable    72.96 um
``spare_c22_sdfrbp_0/D``        ``net4225``              tie high       14.70 um
``spare_c22_sdfrbp_0/CLK``      ``clknet_leaf_4_hclk``   ``hclk`` leaf  128.40 um
``spare_c22_sdfrbp_0/RESET_B``  ``net43823``             core reset     62.40 um
``spare_c22_sdfrbp_0/SCE``      ``net41836``             scan enable    365.76 um
``spare_c22_sdfrbp_1/CLK``      ``clknet_leaf_4_hclk``   ``hclk`` leaf  122.04 um
``spare_c22_sdfrbp_1/RESET_B``  ``net43823``             core reset     83.88 um
``spare_c22_sdfrbp_1/SCE``      ``net50961``             scan enable    423.84 um
==============================  =======================  =============  =========

The distance is from the spare cell to the nearest released cell on that net
(``build/eco3/flow/eco3_record.txt``).

Masks
-----

Run ``eco3_layers_probe`` counts the nets whose wires or vias changed on each layer against
release 1.3:

======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
Metal1  Via1    Metal2  Via2    Metal3  Via3    Metal4  Via4    Metal5  Cont, Top*
======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
33      33      74      72      73      50      50      0       0       0
======  ======  ======  ======  ======  ======  ======  ======  ======  ===========

Own checks
----------

Each with ``THREADS=4`` on ``eco3_stage``, and each ``-bad`` twin passed, that is, its check
failed on the planted input:

=========================  ====================================================================
check                      result
=========================  ====================================================================
``flat-timing-eco3``       33 of 33 rows; setup +0.316 ns (slow, ``func``), hold +0.079 ns
                           (fast), as in release 1.3; 266 spare flops with their clock tied low, four fewer than
                           in release 1.3
``scan-sim-top-eco3``      SCAN PASS; chain 7 615 to 619 flops, both pairs at their insertion
                           points, every other chain as in release 1.3
``xcheck-eco3``            XCHECK PASS, 400 ``clk`` and 160 ``hclk`` cycles, both netlists
``xcheck-eco3-resets``     PASS with ``ahb_hresetn`` alone and ``rst_n`` alone
``floorplan-check-eco3``   figures equal to release 1.3's
``equivalence-eco3``       EQUIVALENT (exit 0) in both steps, the four spare flops paired by
                           name with ``core_live_stage`` and ``core_live`` of each crossing
``fill-check-eco3``        PASS, 0 faults
``eco3-mutants``           12 of 12 mutants caught, the copy without an edit passes
=========================  ====================================================================

Paths through the nine cells of the change, from the flat timing:

==============  ====================================================================
session         worst path through the change
==============  ====================================================================
func, slow      setup +0.580 ns, ``u_scheduler.state[1]`` through ``spare_c16_nand2_0``
                and ``spare_c14_nor2_0`` to ``u_scheduler.front[9]``; hold +0.465 ns,
                ``spare_c22_sdfrbp_0`` to ``spare_c22_sdfrbp_1`` (scan input)
func, fast      setup +4.170 ns on the same path; hold +0.163 ns on the same path
shift           setup +23.255 ns (slow) from ``scan_en``; hold as in ``func``
==============  ====================================================================

The select path through the change has 0.264 ns more slack than the worst path of the top,
which is as in release 1.3.

The first version of ``eco3-mutants`` read every run as passed, because ``! a && ! b`` in the
shell negates only its first test, and reported all 12 mutants as survivors although each
log ended in ``BENCH FAIL``. With the test in braces, 12 of 12 are caught. A copy whose only
edit is a comment (``s/seen by hclk/seen by the hclk side/``) survives every run, and the
target then fails with ``eco3-mutants: not as required: comment_only``.

Not checked
-----------

* The four-state check on the routed top sees nothing of ECO 3 in reset and idle: the new
  flops with their resets cut, an open select on the multiplexer and open inputs on the NOR
  and AND gates all passed it by hand. Its ``-bad`` twin therefore plants a fault of ECO 2.
  The single-reset check, which makes a commit, does see unknown commit-side flops.
* Neither reset check tells which reset the new flops take. A copy with the commit pair's
  reset on an ``ahb_hresetn`` net passed both, and the routed proof, run by hand on it, found
  the difference (NOT-EQUIVALENT on ``core_live_stage``'s clear). That copy is not a target.
* No simulation of the routed netlist makes a tilt access, so the tilt pair is exercised only
  in the RTL bench (``commit_core_reset``).
* Two of the mend-3 mutants (``live_one_flop``, ``live_on_clk``) are caught only by a bound of
  two ``hclk`` cycles from the release of ``rst_n`` to the fall of ``COMMIT_BUSY``, derived
  from the two-flop synchronizer, and by 1 ns pulses of ``rst_n``. The specification gives
  neither a commit latency nor a least ``rst_n`` width.
