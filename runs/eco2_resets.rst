Reset cases of ECO 2
====================

Run ``eco2_resets`` (review finding RV-11, after E2-8 of the review of ECO 2). The four-state
check of release 1.3 releases both resets together, so ``ahb_irq`` after ``ahb_hresetn`` alone
rested on a netlist trace, and the ``commit_done`` run had no commit written in the cycle in
which ``COMMIT_BUSY`` falls and no case with both resets low together. This run adds them, on
the routed top of release 1.3 (GDS ``3bfe6056dca489527cf52a8a058ef030``) beside the tile of
release 1.2, and changes neither the RTL nor a netlist. Every case passed, so no miss is
listed.

Four-state check with one reset
-------------------------------

``make xcheck-eco2-resets`` (``tests/eco2_resets.mk``) runs
``tests/xcheck/xcheck_resets_tb.sv`` on the kit's cell models, one simulation per case, with
the idle inputs of ``xcheck_tb.sv`` except that the bench makes AHB-Lite transfers. Both
resets first come out of an unknown level as in ``xcheck_tb.sv``. The bench reads
IRQ_STATUS and IRQ_ENABLE (0 and 0), writes IRQ_ENABLE 7 and commits, and then reads
IRQ_STATUS 4, IRQ_ENABLE 7 and ``ahb_irq`` 1. From the first release on, every control
output is read at each falling edge of its clock and an X or Z bit fails, as in
``xcheck-eco2``, and so does a value that the Interface document (sections Resets and
Commit-done interrupt) states and the case does not give. ``xcheck-eco2`` is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - case
     - what is checked
     - result
   * - ``ahb_reset``
     - ``ahb_hresetn`` alone for four ``hclk`` cycles, ``rst_n`` high: ``ahb_irq`` 0 from the
       fall on; IRQ_STATUS, then IRQ_ENABLE read 0 from the first cycle after the release, and
       COMMIT_BUSY 0; every transfer OKAY with no wait; the four ``clk`` outputs keep their
       values; with IRQ_ENABLE 7, 100 cycles with ``ahb_irq`` 0 and IRQ_STATUS still 0
     - PASS, 380 ``clk`` and 152 ``hclk`` cycles
   * - ``core_reset``
     - ``rst_n`` alone for 24 ``clk`` cycles, ``ahb_hresetn`` high: ``ahb_irq`` 1 throughout;
       CORE_RESET 1, IRQ_STATUS 4 and IRQ_ENABLE 7 with ``rst_n`` low and in the first two
       transfers after the release; the four ``clk`` outputs low from the first ``clk`` edge
       of the assertion until three edges after the release, then ``beam_ready`` and
       ``vs_rd_data_ready`` 1; IRQ_STATUS 4 and CORE_RESET 0 after 100 cycles
     - PASS, 410 ``clk`` and 164 ``hclk`` cycles
   * - ``core_first``
     - ``rst_n`` alone from power-up, ``ahb_hresetn`` high from time 0: the ``clk`` outputs
       known; the AHB-Lite side has no reset and is reported, not judged
     - PASS (``clk`` side), 439 ``clk`` cycles; ``ahb_irq`` unknown at 176 of 176 ``hclk``
       edges, ready and response known

``core_first`` confirms the second half of E2-8: without ``ahb_hresetn``, ``ahb_irq`` stays
unknown, which the specification allows since it resets the interrupt registers by
``ahb_hresetn`` alone. The three cases took 4.3 s together.

``make xcheck-eco2-resets-bad`` makes two copies of the top, each differing in one line,
and passes only if both single-reset cases fail on each. In ``moved``, the reset pin of S
(``spare_c09_sdfrbp_0``, IRQ_STATUS.COMMIT_DONE) is on ``net43417``, the core reset net of
``u_regfile.u_commit_crossing.engaged``, where the stage could have joined it by a wrong
pick. In ``cut``, the reset pin of E (``spare_c09_sdfrbp_1``) is held at 1. The first lines
were:

::

    moved, ahb_reset: XCHECK register 0008 reads 00000004 in the first hclk cycle after ahb_hresetn alone, expected 00000000 under mask 00000007 at 546000
    moved, core_reset: XCHECK ahb_irq is 0, expected 1 at 453000
    cut, ahb_reset: XCHECK register 000c reads 0000000X after both resets, expected 00000000 under mask 00000007 at 146000
    cut, core_reset: XCHECK register 000c reads 0000000X after both resets, expected 00000000 under mask 00000007 at 146000

``cut`` fails at the read after both resets, ahead of the single reset. Run by hand with
``make xcheck-netlist`` on the same two copies, ``xcheck-eco2``'s bench passed both
(``XCHECK PASS, 400 clk and 160 hclk cycles without an unknown control output``). That is
the gap that E2-8 named. ``xcheck-eco2`` still passes on the released top, and
``xcheck-eco2-bad`` still fails its copy as before (``XCHECK ahb_irq is 0000000x at 87000``).
The new target stands beside ``xcheck-eco2`` in CI's ``structure`` group and in ``make
signoff``'s own checks.

The ``commit_done`` run
-----------------------

``eco/eco2/3_bench.patch`` gains three checks at the end of ``+test=commit_done``, after the
store's contents and the write check, so the case files and ``4_cases.patch`` stay as they
were:

* A commit whose data phase ends at the edge at which ``COMMIT_BUSY`` falls must be ignored
  (Interface, section Commit-done interrupt). A commit's latency depends on the phase of
  ``hclk`` against ``clk``, which repeats every two ``hclk`` cycles. So each try first
  measures it with a commit of its own and then repeats that sequence with a second commit in
  place of a STATUS read, after a leading read where the first sequence took an odd number of
  cycles. With bit 2 alone enabled, the commit was placed right when ``ahb_irq`` is 0 in its
  data phase and 1 in the next. The run then checks that ``COMMIT_BUSY`` reads 0 from the next
  cycle on and ``ahb_irq`` stays 1. After a W1C, ``ahb_irq`` must stay 0 for 96 cycles with
  IRQ_STATUS bit 2 at 0 and ``COMMIT_BUSY`` at 0. A try that lands elsewhere is retried, at
  most six times.
* As a control, a commit written one cycle later must be taken: ``COMMIT_BUSY`` reads 1 in the
  next cycle and falls again.
* Both resets fall together at a falling ``hclk`` edge while a commit is busy, with
  COMMIT_DONE set and IRQ_ENABLE 7 (``ahb_irq`` 1). They are held six cycles and rise
  together beside a falling ``hclk`` edge. The run checks ``ahb_irq`` 0 from the fall and at
  the first edge after the release. IRQ_STATUS and IRQ_ENABLE must read 0 from the first cycle
  after the release, and ``COMMIT_BUSY`` 0. With IRQ_ENABLE 7, 96 cycles must follow with no
  bit set: the busy commit sets nothing. A commit written afterwards must set the bit at
  ``COMMIT_BUSY``'s fall. The monitor checks the ``clk`` side's quiet window as for every
  core reset.

``signoff/vsc_top_eco2.toml`` runs the ``commit_done`` extra bench with ``+test=commit_done``
and ``+test=commit_done +seed=2``. That extra bench holds two runs and the bench of
design.json keeps its twelve. The bench reseeds ``$urandom`` from ``+seed``, which moves the
store's latencies and stalls and the beam bubbles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - four-state simulator (as ``commit-done-mutants`` builds it), ``+test=commit_done``
     - BENCH PASS, 439 checks (296 before), 46,487 cycles; placed at the first try in both
       checks
   * - the same with ``+seed=2`` to ``+seed=5``
     - BENCH PASS each, placed at the first try (45,987 to 47,345 cycles)
   * - sign-off's Verilator build (``rv11_bench/bench/obj/bench +verilator+seed+1``),
       ``+test=commit_done``
     - BENCH PASS, 441 checks, 45,542 cycles, 0.48 s
   * - the same with ``+seed=2``
     - BENCH PASS, 439 checks, 45,235 cycles
   * - ``signoff run signoff/vsc_top_eco2.toml --only lock,design,bench -j 4 --out
       build/signoff/rv11_bench``
     - SIGNOFF PARTIAL, lock, design and bench pass (16 of 16), 54 s
   * - ``signoff run signoff/vsc_top_eco2.toml --only lock,design,bench,coverage,mutants -j 4
       --out build/signoff/rv11_bench_eco2`` (what ``make bench-eco2`` runs)
     - SIGNOFF PARTIAL with all five passed; both ``commit_done`` runs end BENCH PASS; lines
       99.9%, branches 98.9%, mutants 96.7% and 100% in control, as released; 10 min 22 s
   * - ``make commit-done-mutants``
     - the copy without an edit passes and all 12 mutants fail, each with the first line that
       Verification lists; 29 s

The summary line now reads, for the first run:

::

    commit_done: 439 checks and 88 IRQ_STATUS reads against ahb_irq, 0 failed in all; commits checked: 11 at COMMIT_BUSY's fall, 1 written while busy, 1 written in the cycle of the fall and 1 in the cycle after it (2 tries), 1 under W1C writes, 1 waiting through rst_n, 1 busy at both resets; 4 IRQ_STATUS writes, 324 quiet cycles; IRQ_STATUS values read with all 8 enables: 0 1 2 3 4 5

and the two placements:

::

    310507463 commit_done: try 1 of a commit written in the cycle in which COMMIT_BUSY fell: ahb_irq 001 around it, leading reads 1, placed
    312974031 commit_done: try 1 of a commit written in the cycle after the one in which COMMIT_BUSY fell: ahb_irq 011 around it, leading reads 1, placed

A first version took the leading read from the try's number instead of the first sequence's
length. It was placed at the third try, since the measuring commit alternated between five
and six reads. To show that the new check bites, a copy of the patched sources was made in
which the commit crossing takes a start in the cycle of ``done``
(``busy <= start``, and the hold register loads on ``start & (~busy | done)``). It failed
the changed run (``commit_done: COMMIT_BUSY reads 1 in the cycle after a commit written in the
cycle in which COMMIT_BUSY fell: it was taken, not ignored``) and passed the released bench.
That copy is not one of the 12 mutants, which edit ``vsc_regfile.sv`` alone. Of those, the
both-reset check also catches ``done_kept_by_ahb_reset`` and ``enable_kept_by_ahb_reset``
(``IRQ_STATUS reads 00000004 with ahb_irq 0 in the first hclk cycle after both resets``),
after the ``h`` steps that catch them first.

Layout stamps
-------------

``3_bench.patch`` is an input of ``build/stamps/eco2.src`` alone. A change remakes
``build/eco2/src``. The synthesis stamp of release 1.3 (``build/stamps/eco2.synth``) hashes
only the copy's RTL, the top's constraints and the synthesis script, which the patch does not
touch. The ECO 2 stage's stamp (``build/flow/stamps/eco2.route``) hashes the released
database of 1.2, the connection list and the flow's scripts, not the copy. So no stamp
needed a change. After ``make eco2-src``, ``eco2.src`` was rewritten (15:42) and
``eco2.synth`` kept its time (07:06), as did the netlist (07:06) and ``eco2.route``
(07:51). The dry run was

::

    make -n layout STAMP='+python3 /tmp/rv11/stamp_check.py'

where the ``+`` makes make run the stamp lines during ``-n`` and the script is a copy of
``flow/scripts/stamp.py`` that compares and writes nothing. It reported all 36 stamps
unchanged, and its other lines were only the recursive makes, the pictures and the floorplan
checks, which every ``make layout`` runs. The GDS of release 1.3 kept its md5
``3bfe6056dca489527cf52a8a058ef030``.

Not checked
-----------

* The fall-cycle commit runs with the block idle, after the last sweep, so the set that the
  ``clk`` domain applies is not observed. It took the first commit's set before the fall, so
  the ignored commit could only rewrite a hold register that is no longer read. The run
  checks that the commit is ignored by ``COMMIT_BUSY`` and COMMIT_DONE alone.
* Bits 0 and 1 of IRQ_STATUS are not set when a reset falls in any of these cases. No fan
  runs in the four-state cases, and the both-reset case clears them before its commit. So
  only bit 2 and the three enables are shown returning to 0 from a set value.
* Both resets are released together in the ``commit_done`` run, and ``rst_n`` one ``hclk``
  cycle before ``ahb_hresetn`` at the start of the four-state cases. ``ahb_hresetn``
  released first is not run. ``rst_n`` released alone from power-up is run with the AHB-Lite
  side unjudged.
* The four-state cases are zero-delay runs of the netlist, as ``xcheck-eco2`` is. The two
  bad copies and the crossing fault were run once and are not kept as mutants.
  ``commit-done-mutants`` runs ``+test=commit_done`` with one seed.
