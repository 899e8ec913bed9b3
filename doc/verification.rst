Verification
============

The block is verified at the top level against a reference model that was written from
:doc:`specification` and :doc:`interface` alone. A self-checking testbench drives
``vsc_top`` through its ports, plays the volume store, and compares the store's final
contents with the model's. Every run reads one case folder from ``tests/cases/``, and
the case format is described in ``tests/cases/README.rst``.

Reference model
---------------

``model/vsc_model.py`` (Python 3, standard library only) follows the specification's
integer arithmetic bit for bit: both CORDIC modes with their register widths, ``INVG``,
gap membership from ``c(j, k)`` with the scan front, ``r`` and ``f`` per column, the
sector table and segments, the seven blends per voxel and the averaging with the byte
mask and ``FRESH``. Above the arithmetic it models what decides which words are written
and with which settings:

* frame angles from the motor angle and the low half of the tilt entry, sweeps from the
  direction, fan indices saturating at 255;
* gaps between consecutive fans of a sweep, each cut by the scan front;
* staging registers with their field masks and clamps, commits applied at a sweep's
  first gap, ``FRESH`` used by one sweep, and both resets;
* the bad fans that a case's steps make (``beam_last`` off its word, restarts, a first
  word without ``beam_first``), so that reads of ``STATUS`` can expect ``FAN_ERRORS``.

Within a sweep no address is written twice, so the final contents do not depend on the
order of the writes, and the model checks that every case keeps this rule.
``python3 -m model.selftest`` compares the CORDIC with ``atan2`` and ``hypot``, the
arithmetic tables with their definitions, the blends at their end points and the
sector table of the reset geometry. ``python3 -m model.vsc_model tests/cases/NAME``
prints a case's settings, sector table, segments per column and gaps.

``model/gen_cases.py`` writes every case folder and then runs the model on the files
that it wrote to add the expected results.

Testbench
---------

``tb/vsc_tb.sv`` instantiates ``vsc_top`` as ``dut`` and runs the case named by
``+test=NAME``. ``clk`` has the period of ``+period_ns`` (6.666 ns when it is not
given) and ``hclk`` 16.666 ns, started 3.217 ns into the run, so the two clocks have no
fixed phase. The testbench drives its inputs on falling edges and takes the block's
outputs at rising edges, which keeps it free of races in both simulators.

=========================  ================================================================
module                     function
=========================  ================================================================
``vsc_tb_ahb_master``      AHB-Lite transfers with the response checked: no wait state on
                           OKAY, the two-cycle ERROR response, no unknown read data, and a
                           write followed at once by a read of the same address
``vsc_tb_beam_driver``     fans from the case's pattern, with random idle cycles between
                           words, the motor sample given either in the presentation cycle or
                           a few cycles earlier, and the motor inputs changed in every
                           cycle in which a first word is held back; on request a fan that
                           is restarted within its words, a fan without ``beam_first``, or a
                           fan that begins with a run of first words
``vsc_tb_store``           volume store: reads answered in order after the case's latency,
                           random ``vs_rd_ready`` and ``vs_wr_ready`` stalls, the variant with
                           one command queue, reset with ``rst_n``; checks each write
                           against the model's addresses and gap order
``vsc_tb_monitor``         interface rules on every ``clk`` and ``hclk`` edge
=========================  ================================================================

The store of the single command queue holds up to 32 commands, of which at most 24 may
be reads, so that writes always have room. It executes two commands a cycle in order
and has room for 16 read words in its return path, so it stops executing reads while
``vs_rd_data_ready`` is low and the writes behind them wait in the queue.

Checks
~~~~~~

Every run checks:

* the final contents of every address in ``expected.txt`` and the number of writes;
* every write is to an address that the model writes, at most as often, and no write of
  a gap follows a write of a later gap;
* in a sweep that reads the store, every write is to the address of the oldest read not
  yet written, so the words leave in dispatch order;
* no write while a read of the same address is outstanding, and no empty byte mask;
* ``vs_rd_valid`` and ``vs_wr_valid`` stay high with their address, data and mask
  unchanged until accepted;
* ``beam_ready`` stays high from a fan's first accepted word to its last;
* ``beam_ready``, ``vs_rd_valid``, ``vs_wr_valid`` and ``vs_rd_data_ready`` are low from
  the first ``clk`` edge of a core reset until three edges after its release (from the
  second edge for the power-up reset, see Not checked);
* no unknown bit on a control output after its domain's reset, nor on the address,
  data or mask of a valid request (meaningful in the four-state simulator only);
* every read request has been answered and taken at the end.

A watchdog ends a run that makes no progress for 40,000 cycles or runs past a limit
set from the case's size. The last line is ``BENCH PASS``, or ``BENCH FAIL`` followed
by an ``$error``.

Runs
----

The twelve runs together take about 4 seconds in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - One sweep of five fans, ``NX = 368`` with the reset beam step (three split words a
       row), about 56 columns a gap so that scanning outlasts loading. The store answers
       in 16 to 26 cycles, ``vs_rd_ready`` stalls for 1 to 3 cycles with a chance of 6% a
       cycle and ``vs_wr_ready`` for 1 to 2 cycles with 0.5%. Prints
       ``FIGURE voxels_per_kcycle`` over the sweep's writes, ``FIGURE lanes``, and the
       least and greatest round trip over the four tiles from ``LAT_MIN`` and
       ``LAT_MAX``. Fails below ``2000 * LANES``, or when the round trips differ or
       exceed 32.
     - DR-1, DR-3, DR-6, SR-1, SR-6, SR-9, SR-10
   * - ``two_sweeps``
     - A fresh forward sweep of 2,400 words, a reverse sweep blended with
       ``BLEND_W = 77``, a third sweep forward again and a short fourth one. In the first
       three ``B0`` is negative and the row runs past beam 59, so masks are partial at
       both ends. One tilt entry steps the reverse sweep back, and the scan front skips
       that gap and narrows the next. In the third sweep the tilt entries give frame
       angles -455, -5, 430, 200, 330 and 700, so two gaps are skipped and the last is
       cut to [430, 700) with ``f`` measured from 330. Its first two gaps pair a boundary
       just below or just above angle 0 with one about 450 units away, so the remainder
       of ``S / C`` at one boundary exceeds ``C`` at the other. A row walker that mixed up
       the two boundaries' remainders would misplace the rows' boundaries. The fourth
       sweep scans a small volume at frame angles from 8,500 down to 7,900, around 45
       degrees, where ``S / C`` lies on both sides of 1 and the boundaries move by 0 or
       1 from row to row. The store answers in 16 to 40 cycles, so some old words come
       after their results and the words behind them find theirs.
     - IR-3, SR-4, SR-5, ``bypass_after_park``
   * - ``beam_boundary``
     - A distinct pattern in every beam and rows across all 60 beams, so voxels lie on
       both sides of beams 15, 30 and 45 and every row has three split pairs. Three gaps,
       each scanned longer than a fan loads, so frame updates follow split pairs.
     - DR-2, SR-11, ``split_at_every_boundary``
   * - ``frame_change``
     - All segments in tile 0 (``NX = 240``, ``DB = 64``), each gap longer than a fan
       load and each on another pair of slots, so a tile that kept the previous gap's
       slots would read the wrong fans. See Not checked for the timing that this run
       cannot create.
     - DR-4
   * - ``footprint``
     - ``DB = 256`` from a beam fraction of 0.68 (four beams a segment) and every column
       at ``ri`` 7, 127 or 247, so every segment needs words ``m`` and ``m + 1``, in
       three sweeps.
     - DR-5
   * - ``split_stall``
     - A sweep of one split word per column, then a sweep of 30-word rows with three
       split words, so that many reads are in flight. The single-queue store, write
       stalls of up to 400 cycles, read request stalls of up to 12 cycles, and
       ``vs_rd_ready`` held low for 150 cycles in the second sweep. The block holds read
       data back while its writes wait.
     - DR-1, IR-1, SR-2, SR-3, SR-10, ``read_request_stall``, ``write_stall_bypass``,
       ``shared_store_queue``
   * - ``rst_core``
     - ``rst_n`` low for one and a half cycles across one ``clk`` edge (it falls a quarter
       period after one edge and rises three quarters after the next, since the replay waits
       one more falling edge after the abort; a pulse wholly between two edges is not run),
       after 512 writes with at least 12 reads outstanding, every tile busy and split pairs in flight. The store is
       reset with it. The tilt tables and a fresh commit are written again and every fan
       is sent again. A beam word and an AHB-Lite read are offered in the first cycle
       after the release. The quiet window starts at the fall of ``rst_n``, so the first
       edge after the fall is checked. Once every write of the replay is done, the store
       contents are compared, ``rst_n`` is asserted again with the block idle and held low
       over three edges, and the replay runs once more with fan 0 first presented in the
       fourth cycle after the release. The checks after both releases are listed under
       First cycle after a reset.
     - DR-10, DR-11, SR-14, ``short_reset_in_flight``
   * - ``rst_ahb``
     - ``ahb_hresetn`` low for four ``hclk`` cycles from the 200th word of fan 5, while the
       gap before it is scanned, and during a commit whose request the ``clk`` domain has
       seen. The next sweep uses that commit. The sweep interrupt is enabled and raised
       before the reset. Staging registers must read back at reset values, ``COMMIT_BUSY``
       0, and the first snapshot must raise no interrupt although ``SWEEP_COUNT`` is 1. The
       beam driver starts no idle cycles from the assertion until the first ``clk`` edge
       after the release, and the store holds reads over the eight cycles before that
       edge and writes over the four before it, so that a read and a write wait there. At
       that edge the store accepts both and offers the oldest outstanding read. The checks
       are listed under First cycle after a reset.
     - DR-11, IR-4, SR-13, SR-14
   * - ``regs``
     - Reset values, ERROR responses (unlisted addresses, ``hsize`` other than 2) without
       effect, every field and clamp, a write read back in the next cycle, read-only
       registers, tilt entries read back as soon as ``TILT_BUSY`` clears, a tilt rewrite
       during a sweep, two commits during a sweep of which the later is applied at the
       next sweep, two fans without ``beam_last`` (``FAN_ERRORS`` 1 then 2 and an
       interrupt for each), ``SWEEP_DONE``, a sweep with ``ENABLE`` clear, the counters
       and the latency monitor.
     - IR-3, SR-7, SR-15
   * - ``held_fan``
     - Gaps longer than a fan load, so fans wait at ``beam_ready`` while the motor inputs
       change every cycle. Four bad fans follow. The third fan is presented at another
       angle and restarted by a ``beam_first`` after 700 words. The fourth comes without
       ``beam_first`` and waits at ``beam_ready``, with the fan's motor sample driven only
       while ``beam_ready`` is high. The fifth begins with 40 first words in consecutive
       cycles, and a tilt write to the sixth fan's entry is started with the first of them,
       so the write reaches the frame geometry while every cycle presents a fan (about 11
       of the 40 cycles in). The write must wait, complete and move the sixth fan, and it
       is read back. The sixth fan carries ``beam_last`` on word 1,000.
       ``FAN_ERRORS`` must count 42.
     - IR-2
   * - ``gap_order``
     - A long write stall at a sweep change, so the new sweep's first gap waits for the
       averager while the next fan completes. The gap after it has ``G = 0``, and every
       segment reads beams 0 and 1 at range word 0, which the next fan writes first.
     - ``pending_gap_overtaken``, ``empty_gap_release``
   * - ``first_write_race``
     - Small gaps in tile 3 only, at beams 57 to 59 and range word 31, so that each gap's
       first segment reads the newer fan's last words as early as the scheduler sends it.
     - ``first_segment_after_fan``

The names in the last column are review findings of :doc:`design_review` and
counterexample cases of :doc:`protocol_models`.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from a release, edge 1 being the first edge of the named clock after it.
:doc:`interface` (section Resets) keeps ``beam_ready``, ``vs_rd_valid``, ``vs_wr_valid``
and ``vs_rd_data_ready`` low until three ``clk`` edges after a core reset is released, and
``beam_ready`` is low while the core is in reset. Because every frame slot is free after a
core reset, ``beam_ready`` must be high at edge 4, so the core is out of reset in the cycle
of that edge. A fan first presented in that cycle therefore takes that cycle's motor sample
by the rule of :doc:`specification` (section Frame geometry). This is the first cycle in
which the specification defines a motor sample after a core reset. An AHB-Lite reset alone
leaves the ``clk`` domain running, so every ``clk`` port must take a transfer at edge 1
wherever the interface allows it.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - run, reset
     - ports
     - check
   * - ``rst_core``, both resets
     - ``beam_ready``, ``vs_rd_valid``, ``vs_wr_valid``, ``vs_rd_data_ready``
     - Low from the first ``clk`` edge after the fall of ``rst_n`` to edge 3. ``beam_ready``
       and ``vs_rd_data_ready`` high at edge 4.
   * - ``rst_core``, both resets
     - AHB-Lite
     - The ``STATUS`` read in the first ``hclk`` cycle reads 0 under ``0xFF0B``.
       ``CORE_RESET`` is not compared, because its fall after the release has no stated
       latency.
   * - ``rst_core``, first reset
     - ``beam_*``, ``motor_*``
     - Fan 0's first word is offered from the release and taken at edge 4. The motor inputs
       hold fan 0's sample until then.
   * - ``rst_core``, idle reset
     - ``beam_*``, ``motor_*``
     - The motor inputs carry a valid sample in every cycle, with another angle and the
       other direction at edges 1 to 3 and 5. Fan 0 is first presented with its own sample
       in the cycle of edge 4 and taken there. The store contents must show fan 0 at that
       sample.
   * - ``rst_ahb``
     - ``beam_*``
     - The word offered within fan 5 is taken at edge 1.
   * - ``rst_ahb``
     - ``vs_rd_*``, ``vs_wr_*``
     - The waiting read request and write are both taken at edge 1.
   * - ``rst_ahb``
     - ``vs_rd_data*``
     - The offered read data is taken at edge 1. The old-word queue has room while fewer
       than 16 returns taken are not yet written, because in a sweep that reads a word takes
       its old word before it is written. With 16 or more the check fails as not made.
   * - ``rst_ahb``
     - ``motor_*``
     - Fan 6's sample is valid at edge 1, another valid sample (another angle, the other
       direction) at the edge before, and ``motor_valid`` stays low until fan 6 is
       presented. The store contents must show fan 6 at the sample of edge 1.
   * - ``rst_ahb``
     - ``ahb_irq``, AHB-Lite
     - ``ahb_irq`` is low at the first ``hclk`` edge. A write in the first ``hclk`` cycle is
       read back in the next.

Not checked
-----------

* The exact cycle of a dispatch, a frame update or a slot release is not observed,
  because the testbench sees only the ports. Races between them show as wrong voxel
  values, but only where the design lets them meet. The scheduler retires a gap one
  round trip after its last dispatch and takes the next gap only then, so no frame
  update ever reaches a tile while one of its segments waits in the equalizer or the
  lanes. A tile that reads its slots from the last frame update instead of latching
  them with each segment therefore passes every top-level run, ``frame_change``
  included, and no stimulus at the ports can show the difference. Only a bench of the
  tile alone, which can send a frame update right behind a segment, can check it.
* In a fresh sweep no read shows the dispatch order, so only the order of gaps is
  checked there.
* ``shared_store_deadlock`` of :doc:`protocol_models` is covered by the protocol model
  only. A store whose reads may take every entry of its one command queue must hang the
  block, and recovering from that would need a second core reset and a run of its own.
  ``split_stall`` runs the single-queue store that keeps room for writes.
* The first ``clk`` edge of the power-up reset is not checked for the four quiet outputs.
  The core reset reaches most flops through the synchronizer, whose output can start low in
  a run from a random state, and a flop whose reset net is low from time zero sees no
  falling edge in simulation, so it keeps its start value until that first edge. The
  gate-level runs from random starts showed ``beam_ready`` high there. The four-state reset
  check covers the start from an unknown state.
* The motor sample of a fan presented while the core is still in reset is not
  specified, so after the first reset of ``rst_core`` the motor inputs are held steady
  until fan 0's first word is accepted. The specification also states no cycle from which
  the motor inputs are taken after a core reset. Whether a ``motor_valid`` sample in the
  first three cycles after the release is kept is therefore not checked.
* In ``rst_core`` fan 0 is sent again while the tilt tables are being written again, so its
  entry is the one written before the reset, which the SRAM keeps. The specification leaves
  the tables undefined after a reset, and the results cannot show the difference because
  the same values are written.
* First-cycle access on the tile buses after a reset is checked only through the top's
  ports. No functional bench of the tile alone exists (``tests/scan/scan_tb.sv`` runs the
  tile in scan mode only), and the tiles leave reset one station apart on ``ctl_rst_n``.
  From the ports, the first beam word after a core reset (beam 0, word 0) reaches tile 0
  alone and the first segment follows only after two fans have loaded, so no tile bus
  carries a transfer in its first cycles out of reset.
* The first-cycle checks of ``rst_ahb`` need a read and a write to wait at edge 1. The
  block issued both within the hold windows with each of the 60 seeds tried, but a block
  that dispatched more slowly there would fail the check as not made.
* Frame angles beyond 80 degrees, settings outside their ranges in a committed set
  and store address wrap are not driven.
* ``scan_en`` and ``scan_mode`` are held at 0; scan is checked by the scan shift
  simulation.

Mutants
-------

The sign-off's mutant check inserts one fault at a time into the RTL and runs the
benches on each. With the runs above 29 of the 30 whole-design mutants (one more is
proven equivalent) and all 20 control mutants are caught. These faults are caught only
by stimulus made for them:

=====================================================  ================  =========================
fault                                                  run               fails on
=====================================================  ================  =========================
row walker's ``S / C`` step takes the other remainder  ``two_sweeps``    gap order of the writes
restart of a fan not counted as bad                    ``held_fan``      ``FAN_ERRORS``
fan start only with ``beam_first``                     ``held_fan``      store contents, gap order
tilt access lost when it meets a presentation          ``held_fan``      ``TILT_BUSY`` stays set
=====================================================  ================  =========================

Tile 3's reset station with its asynchronous reset removed (``station_rst_n`` stuck at 1
in ``vsc_tile_stations.sv``) survives, and no run at the ports can catch it. The station
still passes the reset on, one clock edge late, because it copies the low
``west_ctl_rst_n`` at the next edge. In that edge tile 3 runs one more cycle while tile
2's result station is already held in reset, so any word that tile 3 sends is dropped,
and tile 3 keeps nothing across the reset that a segment reads before it is written
again (every slot is free after a core reset and is written in full before a gap reads
it). ``rst_core`` asserts ``rst_n`` while all nine stages of tile 3's lane pipeline hold
voxels (with other seeds a segment also waits in its equalizer). Built with the fault,
that run gave the same value on every output port of ``vsc_top`` at every ``clk`` and
``hclk`` edge as the correct design, with four seeds.

The tile's own mutant check runs only ``workload`` and left four survivors (28 of 30 and
18 of 20). Besides the station reset above, three of them change only the power drawn by
an SRAM or the lanes and never a result, so no port can show them:

======  =======================================================  ====================================
mutant  fault                                                    effect
======  =======================================================  ====================================
8       ``write`` stuck at 0 in the 64-bit wrapper's ``~write``  ``A_REN`` high during every write
        (``u_beam_s1_even``)                                     of the macro
12      ``u_beam_store.pin_enable[1]`` stuck at 1                ``u_beam_s0_odd`` enabled in every
                                                                 cycle (bit 1 of the packed
                                                                 ``pin_enable[2:0][1:0]`` is slot 0,
                                                                 odd beams)
103     ``valid_q != '0`` stuck at 1 in ``vsc_lane_control``     the lanes' clock gate always open
======  =======================================================  ====================================

Access checks
~~~~~~~~~~~~~

``tb/vsc_tb_sram_checks.sv`` catches these three with assertions that are bound from the
testbench to the SRAM macros, the clock gate cells, ``vsc_tile`` and ``vsc_top`` by module
name. The expected accesses come from the tile's ports alone (the beam write and segment
dispatch stations' outputs, ``west_ctl_index`` and ``east_ctl_rst_n``) and from the rules
of :doc:`specification` (sections Beam store, Latency equalizer and Read window and
neighbor select), not from the enable logic under test. Only ports and the instance names
of macros and cells are used, because the tile that the mutant check simulates is
flattened and keeps no other net names. A reference to an internal net there becomes an
implicit net, and a first version that read internal nets passed 12 and 103 unnoticed.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - check
     - pins
     - rule
   * - read with write
     - all 28 SRAM macros
     - ``A_WEN`` and ``A_REN`` are never both high at a clock edge.
   * - beam store enables
     - the 24 beam store macros
     - ``A_MEN`` is high exactly in the cycles that the tile's commands ask for. These are
       the cycle after the beam write station holds a word for the macro's slot and local
       beam parity (``beam[0] ^ index[0]``), and cycles ``c + 3`` to ``c + 6`` of a segment
       that the equalizer presents in cycle ``c``, for both macros of slots A and B of the
       latest frame update. ``A_WEN`` is high exactly in the write cycles.
   * - lane clock
     - ``GATE`` of each tile's ``u_lane_gate``
     - Low unless the equalizer presented a segment in the last ``Lt - 1`` = 21 cycles. The
       gate must also open at least once within that window of every segment.
   * - presence
     - ``vsc_top``
     - 4 tiles, each with 6 beam store macros and one lane gate checked, and 28 macros in
       all, else an error at 1 ns.

The enable rules are judged from the first reset on and only while the tile's reset is
released, because the registers may start anywhere. A failed assertion reports
``$error``, which stops the run in Verilator and fails it in the sign-off's reading. The
four SRAMs of the top get the first rule only.

The sign-off's design check does not let its testbench reach inside the design (item
``bench/inside`` counts every ``bind`` and every name under ``dut``), so the file is not in
the bench lists of ``design.json`` and ``designs/vsc_tile.json``. ``make sram-checks``
builds the testbench of ``design.json`` with the file in Verilator and runs all its runs,
and CI and ``make signoff`` run it. ``make sram-checks-bad`` plants the three faults in
copies of the RTL under ``build/sram_checks/bad`` and passes only if each fails
``workload`` with its own message. ``make sim`` takes every file in ``tb/``, so the
four-state simulator runs the assertions too. The tile's sign-off configuration runs the
same files as an ``[[extra_bench]]``, so the assertions count in its mutant check without
failing the design check. An extra testbench does not count at a release.

The runs below were made in copies of the project, with the fault planted by hand in the
copy's RTL and the file added to both bench lists:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - no fault, ``signoff run signoff/vsc_top.toml --only bench -j 4`` (``--out
       /var/cache/rv2/scratch_bench_clean``)
     - all 12 runs pass
   * - mutant 8, the same command (``--out /var/cache/rv2/bench_m8``)
     - all 12 runs fail. ``workload``: ``[15015000] %Error: vsc_tb_sram_checks.sv:82:
       Assertion failed in
       vsc_tb.dut.u_tile_0.u_beam_store.u_beam_s1_even.u_macro.u_access_check: A_WEN and
       A_REN both high``
   * - mutant 12 (``--out /var/cache/rv2/bench_m12``)
     - all 12 runs fail. ``workload``: ``[97000] %Error: vsc_tb_sram_checks.sv:85: Assertion
       failed in vsc_tb.dut.u_tile_0.u_beam_store.u_beam_s0_odd.u_macro.u_access_check:
       enabled in a cycle with no access requested``
   * - mutant 103 (``--out /var/cache/rv2/bench_m103``)
     - all 12 runs fail. ``workload``: ``[97000] %Error: vsc_tb_sram_checks.sv:132:
       Assertion failed in vsc_tb.dut.u_tile_0.u_lane_gate.u_cell.u_access_check: lane
       clock enabled while the tile holds no segment``
   * - ``signoff run signoff/vsc_tile.toml --only mutants -j 4`` (``--out
       /var/cache/rv2/mut_tile``)
     - 30 of 30 and 19 of 20 caught. 8, 12 and 103 fail ``workload`` with the lines above,
       and only 95 survives
   * - ``signoff run signoff/vsc_top.toml --only design`` (``--out
       /var/cache/rv2/scratch_design``)
     - ``fail bench/inside: 4 places where the bench reaches inside the design``
   * - the tile's configuration with the ``[[extra_bench]]`` entry and the bench lists
       unchanged, ``--only design,mutants`` (``--out /var/cache/rv2/mut_tile_extra``)
     - design passes. 30 of 30 and 19 of 20 caught, 93.3% and 90.0% by the design's own
       testbench alone, and only 95 survives

On the project itself ``make sram-checks`` passed all 12 runs, and ``make sram-checks-bad``
caught all three faults.

ECO 1
-----

The patched copy of ECO 1 (:doc:`eco1`) carries its own reference model, testbench
changes and one more case, ``blend_threshold``, as patches in ``eco/eco1/``. A testbench
holds at most twelve runs, so the new run stands as an ``[[extra_bench]]`` of the ECO's
sign-off configuration beside the twelve runs of release 1.0. In that run a new bench
module checks every store write against the model's list of writes, byte by byte under
its mask, besides the final store contents.

The case runs five sweeps over the same 1,280 words, including a split pair and partial
masks, and then four sweeps over an edge volume of its own (16 words). Each commit is
written after the running sweep's first store write, so that the sweep must keep its
threshold. ``BLEND_T`` is read back at reset (255), after a written value without a
commit, and after an AHB-Lite reset. Sweeps 1 and 2 blend with ``BLEND_W = 77`` and sweeps
3 to 8 with 178, which sets the bits that 77 leaves clear. Per sweep, from the model:

=====  =====  =====  ======  ==================  =======  ==============  ===============
sweep  T      W      fresh   new (\|d\| > T)     blended  \|d\| equal T   \|d\| = 255
=====  =====  =====  ======  ==================  =======  ==============  ===============
0      40     77     9,760   0                   0        0               0
1      40     77     0       4,736               5,024    168             0
2      0      77     0       9,737               23       23              0
3      87     178    0       1,475               8,285    88              0
4      255    178    0       0                   9,760    0               0
5      0      178    0       127                 1        1               1, new 0
6      254    178    0       128                 0        0               128, new 255
7      254    178    0       128                 0        0               128, new 0
8      255    178    0       0                   128      128             128, new 255
=====  =====  =====  ======  ==================  =======  ==============  ===============

Threshold 87 sets the bits that 40 leaves clear, so that a stuck bit of the threshold
shows in one of the sweeps. The edge volume makes exact bytes of 0 and 255: its columns
stand straight ahead of the motor axis, and a gap of 14,000 units from a fan 16 units away
scans them at frame fraction 0, so every voxel reads the gap's first fan alone. With
``RANGE_SC`` 0 every column lies at range ``-RO / 256`` with fraction 0, and with
``BEAM_DB`` 1 a column's eight voxels lie on one beam at fractions 0 and 1, or four of them
at fraction 255 of the beam before, which rounds to the same sample. For each edge sweep
the generator chooses ``BEAM_B0`` and ``RANGE_RO`` so that the sample read is 0 or 255, and
it fails if a sweep of the table above misses its counts. Sweep 5 writes 0 at threshold 0
over the store's initial bytes, one of which is 0 (blended to itself) and one 255. Sweeps 6
and 7 write 255 over 0 and 0 over 255 at threshold 254 and must take the new sample. Sweep
8 writes 255 over 0 at threshold 255 and must blend, to 177. The commit of sweep 5 lands
during sweep 4, which must still blend at 255.

``regs`` changed only in that 0x03C is no longer an error address. On the patched copy
``blend_threshold`` passes in 61,151 cycles (44,645 before the edge sweeps) with 6,464
store writes and 49,312 bytes checked, none failed. On release 1.0's RTL with the patched
testbench and cases it fails (``read of 003c got ERROR``, and 4,817 writes differ, as the
model predicts for a block that always blends). With the cases before the edge sweeps,
``regs`` failed there too at 0x03C and the other eleven passed.

The compare was planted wrong in copies of the patched sources, and each copy ran
``+test=blend_threshold`` in the simulator, built as ``make sram-checks`` builds its
testbench but without the assertions file:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - compare in ``vsc_blend``
     - result
   * - ``{magnitude, sign} >= {threshold, 0}``
     - fails: 154 writes and 57 of 1,296 final words differ. The first is ``write 2 of
       0c018f is 0000008289c8b3a7, expected 0000006689acb3a7 under mask 1f (2 bytes
       differ)``. 138 of the writes are in sweeps 1 to 4, as with the case before the edge
       sweeps, and 16 are sweep 8's whole volume (``ffffffffffffffff`` for
       ``b1b1b1b1b1b1b1b1``).
   * - ``>=`` at threshold 255 only, ``>`` at every other
     - fails: 16 writes, all of sweep 8. The first is ``write 4 of 0d000c is
       ffffffffffffffff, expected b1b1b1b1b1b1b1b1 under mask ff (8 bytes differ)``. The
       case before the edge sweeps passes this mutant (48,800 bytes checked, none failed).
   * - as patched
     - passes, as above

With a falling difference the sign bit makes ``{magnitude, 1}`` odd and ``{threshold,
0}`` even, so ``>=`` and ``>`` agree, and only rising pairs at ``|d| = T`` show the first
mutant.
The sign-off's mutant draw put none of its 30 and 20 mutants in ``vsc_blend``.
``make bench-eco1`` (``build/signoff/bench_eco1``) on this case gave SIGNOFF PARTIAL with
lock, design, bench, coverage and mutants passed and the other checks not run: the twelve
runs pass, ``blend_threshold`` passes in the
coverage and mutant runs, 99.8% of lines and 98.8% of branches by the design's own bench
(99.9% and 98.9% with the extra run), and mutants 29 of 30 and 20 of 20, the survivor
being tile 3's station reset as in release 1.0.

Not covered by the case: the equality edge at threshold 0 is in it (sweep 2's 23 bytes and
sweep 5's one) but no port can show it, since two equal samples blend to the same value
that the new sample gives. A difference of 255 with the new sample 0 at threshold 255 is
not in it, and no weight other than 77, 178 and the fresh sweep's 256. The edge sweeps give
every byte of a sweep the same pair. It runs with one seed and one store stall profile, and
the per-write check serves only cases without a core reset.

ECO 2
-----

ECO 2 (release 1.3) adds ``IRQ_STATUS.COMMIT_DONE`` and ``IRQ_ENABLE.COMMIT_DONE`` in bit 2
(:doc:`interface`, section Commit-done interrupt). Its reference model, testbench and cases
are patches in ``eco/eco2/`` after the RTL change, written from the specification alone: the
model and bench were finished and passing before the patched ``vsc_regfile.sv`` was read, and it
was read then only to write the mutants' edits. As in ECO 1, the new run ``commit_done`` is an
``[[extra_bench]]`` of ``signoff/vsc_top_eco2.toml``, with the same six bench files.

* ``2_model.patch``: ``IRQ_ENABLE`` has three bits; the model keeps ``COMMIT_DONE``, set by
  every commit that the bench waits for, cleared by a W1C write of bit 2 and by
  ``ahb_hresetn`` (not by ``rst_n``). A commit written without waiting (``x``) is in flight
  until a ``STATUS`` poll sees ``COMMIT_BUSY`` 0 or ``ahb_hresetn`` drops it, which sets
  nothing; the model refuses a case that writes a commit while one is in flight, except in
  the step made for it. Each read of IRQ_STATUS under a
  mask with bit 2 must agree with the model, and an ``i`` step may expect ``ahb_irq`` low
  only while the bit is clear or not enabled. Bits 0 and 1 come from snapshots, which the
  model does not time, so the cases give them. ``regs`` now expects bit 2 after its commits
  and ends with the bit enabled (``ahb_irq`` high) and cleared (low).
* ``3_bench.patch``: the AHB-Lite master takes ``ahb_irq``, keeps IRQ_ENABLE as written
  (cleared with ``ahb_hresetn``) and, in every run, compares ``ahb_irq`` in the data phase of
  each IRQ_STATUS read with the OR of the bits read and enabled. It gains back-to-back
  transfers, one address phase in every ``hclk`` cycle, each keeping its read data and the
  ``ahb_irq`` of its data phase, both of which show the registers after the edge that starts
  it. The new step kinds and reset.txt's fourth field are listed in
  ``tests/cases/README.rst``.
* ``4_cases.patch``: ``regs/steps.txt`` and the new ``commit_done`` case, made by
  ``python3 -m model.gen_cases regs commit_done`` in the patched copy. Remaking every case
  changes nothing else.

The bench sees only the ports. ``COMMIT_BUSY`` comes from ``STATUS`` reads in every cycle after
the commit's write, and ``COMMIT_DONE`` from ``ahb_irq`` in the same data phases with
IRQ_ENABLE 4, so that bits 0 and 1, which snapshots set at any time, cannot show on it. The
check is exact to the edge: ``COMMIT_BUSY`` reads 1 first and ``ahb_irq`` 0 up to the read in
which ``COMMIT_BUSY`` first reads 0, ``ahb_irq`` is 1 from that read on, and ``COMMIT_BUSY``
stays 0 over eight more reads.

The case scans four sweeps of four fans (``NX = 240``, 9,300 store writes), and every check is
a step alongside a fan, from its 200th word, so beams flow and gaps are scanned while it runs.
``rst_n`` falls in the first sweep with 12 or more reads outstanding, and the replay carries
the rest. Every commit commits the same set except the second of the busy case, whose
``VOL_BASE`` differs and which is the last commit before the next sweep starts, so the store
would show it taken.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - case of the specification
     - step, where
     - checks
   * - commit taken by the ``clk`` domain
     - ``k``, five times; ``j`` and the commit after ``rst_n`` alike
     - Bit 2 cleared in the cycle before the commit's write, then ``STATUS`` in every cycle:
       the set and ``ahb_irq`` at the edge at which ``COMMIT_BUSY`` falls, as above, then
       IRQ_STATUS reads bit 2 set. Once with IRQ_ENABLE 0: ``ahb_irq`` stays low and the bit
       reads 1.
   * - commit written while one is busy
     - ``j``, last fan of sweep 1
     - Commit, ``VOL_BASE`` write, second commit, in consecutive cycles. The first ``STATUS``
       read after the second commit's edge reads ``COMMIT_BUSY`` 1 and ``ahb_irq`` 0 (bit 2
       is also 0 in the data phases of the three writes), so the second was written while
       the first was busy and before it ended. One exact set follows, ``COMMIT_BUSY`` stays
       0, and after a W1C ``ahb_irq`` stays low for 96 cycles. The store contents show the
       first set applied to sweep 2.
   * - W1C of bit 2 in the cycle of a set
     - ``v``, sweep 1
     - The commit, then a W1C write of bit 2 in each of the next 48 cycles: ``ahb_irq`` is
       high in exactly one data phase (the set wins in its cycle, the next write clears it),
       ``COMMIT_BUSY`` then reads 0 and bit 2 reads 0.
   * - W1C at other times, a write of 0
     - ``y``, four times
     - Read, write, two reads of IRQ_STATUS in consecutive cycles: writes of 0 and of 3 leave
       bit 2 set and ``ahb_irq`` high, a write of 4 clears both at the write's edge, bits 0 and
       1 set before and written 0 stay set.
   * - ``rst_n`` low with a commit busy
     - reset.txt, sweep 0
     - With bit 2 set and enabled, the commit is written and ``rst_n`` falls within about one
       ``hclk`` cycle, before the ``clk`` domain can see the request. For the next 40 cycles
       ``ahb_irq`` stays high; ``STATUS`` reads ``COMMIT_BUSY`` and ``CORE_RESET``,
       IRQ_STATUS bit 2 and IRQ_ENABLE 4. A W1C with ``rst_n`` still low clears the bit and
       ``COMMIT_BUSY`` still reads 1. After the release the commit completes with the exact
       set above.
   * - ``ahb_hresetn`` low with a commit busy
     - ``h 1``, sweep 2
     - Bit 2 set and enabled (``ahb_irq`` high), a commit written without waiting, a
       ``STATUS`` read with ``COMMIT_BUSY`` 1, then ``ahb_hresetn`` low for one cycle.
       ``ahb_irq`` is low at the first edge, IRQ_STATUS and IRQ_ENABLE read 0, and with bit 2
       enabled again nothing sets it over 128 cycles and a tilt read (``o``). The next commit
       sets it.
   * - access in the first ``hclk`` cycle
     - after each reset
     - After ``ahb_hresetn`` (one cycle low): IRQ_STATUS read in the first cycle, 0 in all
       three bits. After ``ahb_hresetn`` (four cycles): IRQ_ENABLE written ``fffffffc`` in the
       first cycle, read back 4 in the next, and the next commit raises ``ahb_irq``. After
       ``rst_n``, released 1 to 4 ns after a falling ``hclk`` edge away from any ``clk`` edge:
       IRQ_STATUS read in the first cycle (bits 1:0 as held, bit 2 0 for the waiting commit),
       IRQ_ENABLE 4 in the second.
   * - ``ahb_irq`` against status and enable
     - ``q``, six times; every IRQ_STATUS read
     - Every IRQ_ENABLE value written (with bits 31:3 set) and read back, each followed by an
       IRQ_STATUS read, with IRQ_STATUS 3, 2, 0, 4, 5 and 1 (polled after ``SWEEP_COUNT``,
       ``FAN_ERRORS`` and the W1C writes make them). The run fails unless 1, 2 and 4 were read
       with all eight enables.
   * - nothing else sets the bit
     - ``o``, three windows
     - Bit 2 cleared and enabled, no commit in flight, a tilt read and 64 to 128 cycles with
       snapshots arriving: ``ahb_irq`` stays low and the bit reads 0.

Each check that fails calls the bench's ``fail`` (``commit_done:`` in the message), and the
run ends ``BENCH FAIL`` with ``$error``. Its last lines before the verdict count the checks, for
example ``commit_done: 295 checks and 84 IRQ_STATUS reads against ahb_irq, 0 failed in all;
commits checked: 7 at COMMIT_BUSY's fall, 1 written while busy, 1 under W1C writes, 1 waiting
through rst_n; 4 IRQ_STATUS writes, 324 quiet cycles; IRQ_STATUS values read with all 8
enables: 0 1 2 3 4 5``. ``COMMIT_BUSY`` fell three to six reads after a commit's write.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``signoff run signoff/vsc_top_eco2.toml --only lock,design,bench -j 4 --out
       /var/cache/tb-eco2/bench_final``
     - SIGNOFF PARTIAL with lock, design and bench passed: the twelve runs pass (bench 16 of 16
       items)
   * - the extra runs on the sign-off's Verilator build (``bench_final/bench/obj/bench
       +verilator+seed+1 +test=NAME +period_ns=6.666``), since the bench check runs only
       design.json's runs
     - ``blend_threshold`` passes in 61,081 cycles, ``commit_done`` in 45,542 cycles (295
       checks)
   * - the fourteen runs in the four-state simulator on ``build/eco2/src``, built as ``make
       sim`` builds them
     - all pass; ``commit_done`` in 46,487 cycles (296 checks)
   * - release 1.2's RTL (``build/eco1/src/rtl``) with the patched bench and cases, in both
       simulators
     - ``commit_done`` fails (106 checks, the first ``IRQ_STATUS reads 00000000 before the
       core reset, where the case has bit 2 set``) and ``regs`` fails (``register 000c reads
       00000003, expected 00000007``); the other twelve pass
   * - ``make commit-done-mutants`` (``tests/eco2.mk``, work folders then under
       ``/var/cache/tb-eco2/commit_done_mutants``, now ``build/eco2/mutants``)
     - the copy without an edit passes and all twelve mutants below fail, in 11 s

``make commit-done-mutants`` copies ``build/eco2/src`` once for each mutant, edits
``rtl/top/vsc_regfile.sv`` with one perl substitution, runs ``+test=commit_done`` in the
four-state simulator and prints the first failing line. It fails if the copy without an edit
fails, if an edit leaves the file as it was, or if a mutant passes; both were tried, with an
edit that matches nothing and one that only adds a comment. The first failing line of each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fault
     - first failing line
   * - a W1C of bit 2 wins over a set in its cycle
     - ``commit_done: ahb_irq high in 0 of the 49 cycles of W1C writes of bit 2 in which the
       commit completed, expected exactly 1``
   * - bit 2 left out of ``ahb_irq``
     - ``ahb: ahb_irq is 0 in the data phase of an IRQ_STATUS read of 00000004 with
       IRQ_ENABLE 4, expected 1``
   * - a commit written while busy sets the bit
     - ``commit_done: commit with a second written while busy: ahb_irq 1 with IRQ_ENABLE 4 2
       cycles before COMMIT_BUSY fell``
   * - the bit set one cycle after ``COMMIT_BUSY`` falls
     - ``commit_done: commit that waited through rst_n: ahb_irq 0 with IRQ_ENABLE 4 0 cycles
       after the edge at which COMMIT_BUSY fell, expected 1``
   * - the bit set by the synchronized acknowledge without the request (as a late acknowledge
       would set it)
     - ``commit_done: ahb_irq high in 4 of the 49 cycles of W1C writes ...``
   * - IRQ_ENABLE bit 2 not written
     - ``ahb: ahb_irq is 0 in the data phase of an IRQ_STATUS read of 00000004 with
       IRQ_ENABLE 4, expected 1``
   * - ``ahb_hresetn`` keeps a set ``COMMIT_DONE``
     - ``bench: register 0008 reads 00000004, expected 00000000`` (first cycle after the reset)
   * - ``ahb_hresetn`` keeps a set enable
     - ``bench: register 000c reads 00000004, expected 00000000``
   * - ``rst_n`` clears ``COMMIT_DONE``
     - ``commit_done: IRQ_STATUS reads 00000000 with rst_n low, expected bit 2 kept``
   * - a tilt access's acknowledge sets the bit
     - ``commit_done: COMMIT_DONE set with no commit (ahb_irq high 101 of 108 cycles,
       IRQ_STATUS 00000005)``
   * - the bit set at the commit's write
     - ``commit_done: commit that waited through rst_n: ahb_irq 0 with IRQ_ENABLE 4 0 cycles
       after the edge at which COMMIT_BUSY fell, expected 1``
   * - IRQ_STATUS reads bit 2 as 0
     - ``ahb: ahb_irq is 1 in the data phase of an IRQ_STATUS read of 00000000 with
       IRQ_ENABLE 4, expected 0``

Not covered by the run:

* A late acknowledge after ``ahb_hresetn`` is checked only by its outcome. The ``clk`` side drops
  its acknowledge three ``clk`` edges after the request falls, and the reset clears the
  ``hclk`` synchronizers, so with a reset of one cycle or more the ``hclk`` side sees no old
  acknowledge after the release. A fault that sets the bit from it therefore shows only where
  it also sets the bit in normal running (the mutant above). Whether the ``clk`` domain took the
  commit before that reset is not shown either, since that commit's set equals the active one.
* ``rst_n`` falls only before the ``clk`` domain can see the commit's request. A commit taken
  by the ``clk`` domain, with its acknowledge still crossing when ``rst_n`` falls, is not run.
* IRQ_STATUS 6 and 7 with every enable are not run. A commit written in the cycle in which
  ``COMMIT_BUSY`` falls, one written in the cycle after it, and both resets low together with a
  commit busy run at the end of the run since review finding RV-11, which also runs it with a
  second seed (`Reset cases of ECO 2 <../runs/eco2_resets.rst>`__).
* That a commit sets the bit only once shows only as no second set after a W1C.
* With IRQ_ENABLE 0 the set's cycle is not seen, only that ``ahb_irq`` stays low and the bit
  reads 1 afterwards.
* One seed, one store profile and the fixed clock periods; the cycle of the set depends on the
  clocks' phase, which the run does not vary.

Equivalence
-----------

The equivalence checker proves the synthesized and routed netlists of both levels equal to
the RTL, with scan enable and scan mode held at 0. The routed netlists are the last of the
layout in CI and carry the stitched scan chains. Their chain outputs are tied to 0 in the
RTL, so they are left out of the comparison on both sides, and the chains are checked by
the scan shift simulation below. The top is proved with the tiles as boxes; where its RTL
gives x (reads past the end of five arrays, open choice defaults) the netlist's value is not
compared. The routed top is proved against its synthesized netlist register by register,
which the synthesized netlist's proof joins to the RTL. The jobs and their results are
described in ``tools/README.rst``.

Scan shift simulation
---------------------

``make scan-sim`` shifts patterns through the stitched chains of the tile's netlist in
Verilator. The router writes the netlist from the tile's clock tree database
(``SCAN_DB``, by default ``4_cts.odb`` of the tile's flow results) into
``build/scan/vsc_tile.v``. The cells are modeled from the kit's typical Liberty, which
Yosys reads and writes back as Verilog. The clock gate, which the Liberty gives only as a
state table, is a latch model written into the build folder, and the SRAMs are the kit's
models with ``FUNCTIONAL``.

``tests/scan/trace_chains.py`` traces each chain from ``west_scan_in[n]``, from each
flop's ``Q`` through buffers and delay cells to the next flop's ``SCD``, and through the
lockup latch to the output port where it ends. It counts the flops, and it lists the flops
whose data input is an input port behind buffers alone and whose clock is not gated, so
that their captured value is known. The testbench (``tests/scan/scan_tb.sv``) includes
what the trace found and runs in scan mode with the test reset high:

===========  ==========  =========  ===================================================
step         cycles      scan_en    check
===========  ==========  =========  ===================================================
shift        2 L         1          from cycle L on, each ``east_scan_out[n]`` is the
                                    bit shifted into ``west_scan_in[n]`` L cycles before
capture      1           0          the ports that feed known flops are set to the
                                    complement of what a shift would leave in them
shift        2 L         1          the known flops come out with their captured value,
                                    then the new pattern after exactly L cycles
===========  ==========  =========  ===================================================

L is the chain's flop count. The lockup latch is open while the clock is low, so it delays
the last bit by half a cycle and adds no cycle. ``east_scan_ret`` is driven from
``east_scan_out``, and ``west_scan_ret`` must equal it in every cycle, as must the
``scan_en``, ``scan_mode`` and ``scan_rst_n`` feedthroughs. Before shifting, the testbench
fails if any scan flop lies on no chain, or if a chain ends at another chain's output, has
no lockup latch or inverts. A distinct random pattern goes into each chain.

On the clock tree database of the current tile layout the run took 55 seconds, most of it
the Verilator build:

=====  =====  ============  ===============
chain  flops  lockup latch  known captures
=====  =====  ============  ===============
0      630    1             0
1      630    1             0
2      630    1             30
3      631    1             103
=====  =====  ============  ===============

The 133 known flops are the beam write and segment dispatch stations and the reset
station. After the capture 1,269 of the 2,521 flops held a value other than a pure shift
would have left.

``make scan-sim-broken`` checks the testbench itself. It swaps the ``SCD`` connections of
the middle flops of chains 0 and 1 in a copy of the netlist (``build/scan/broken``), so
each chain runs on into the other's second half, and it passes only if ``scan-sim`` fails
on that copy. It failed with 1,204 mismatches, two of them because chains 0 and 1 ended at
each other's outputs and the rest in the shifted bits.

The simulation has no delays, so hold across the lockup latch and between tiles is left to
the timing checks. The captured value is checked for the 133 known flops only, and flops
behind a clock gate keep their value in the capture cycle whatever their enable.

``make scan-sim-routed`` runs the same check on the routed tile (``6_final.odb``). At the
top, ``make scan-sim-top`` flushes all eight chains of the routed top with the routed
tile's netlist read under each tile instance: the four through the tiles in series and
the top's own chains 4 to 7, which the layout stitches by location after the first global
placement (``flow/scripts/top_scan_stitch.tcl``). Each of the top's chains ends in a lockup
latch and an AND gate with ``scan_mode`` before its ``scan_out`` pin. The testbench
(``tests/scan/scan_top_tb.sv``) drives ``hclk`` with ``clk`` and holds both resets, checks
that every flop is on a chain, that each chain ends at its own pin with one clock, and
that ``scan_out`` is 0 once ``scan_mode`` falls, and then shifts, captures and shifts as
the tile's check does. On the routed top of run ``top_scan_chains``:

=====  ======  =====  ============
chain  clock   flops  lockup latches
=====  ======  =====  ============
0-2    clk     2,520  4
3      clk     2,524  4
4-6    clk     1,864  1
7      hclk    597    1
=====  ======  =====  ============

48,296 shifted bits and 66 known captures were compared, and 8,002 of the 16,273 flops
changed in the capture. ``make scan-sim-top-broken`` crosses chains 4 and 5 in a copy of
the netlist and passes only if the check fails on it. At the top, the captures are known
only for ``beam_data`` and two constants, so the through-tile and ``hclk`` chains get no
per-bit capture check, and ``hclk`` runs in step with ``clk`` without delays.

Four-state reset check
----------------------

``make xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` in the four-state simulator twice, on
the RTL of ``vsc_top`` and on the synthesized top (``build/vsc_top/synth/vsc_top.v``,
which keeps the tile's RTL and takes the kit's cell models without timing). The netlist is
simulated as it stands, so ``make synth-top`` must run first after an RTL change. Both
resets start unknown and are asserted 1 ns into the run. ``rst_n`` is released 1 ns after
the fourth ``hclk`` edge and ``ahb_hresetn`` 1 ns after the next one. The inputs are held
idle:

====================================================  =======
inputs                                                value
====================================================  =======
``beam_valid``, ``motor_valid``, ``ahb_hsel``         0
``vs_rd_data_valid``, ``scan_en``, ``scan_mode``      0
``vs_rd_ready``, ``vs_wr_ready``, ``ahb_hready``      1
``ahb_htrans``                                        IDLE
``ahb_hsize``                                         2
every data and address input                          0
====================================================  =======

From the release of the later reset, ``beam_ready``, ``vs_rd_valid``, ``vs_wr_valid``,
``vs_rd_data_ready`` and ``scan_out`` are read at every falling edge of ``clk``, and
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq`` at every falling edge of ``hclk``, for
400 ``clk`` cycles (160 ``hclk`` cycles). An X or Z bit in any of them is an error. Both
runs passed, the RTL in 0.2 seconds and the netlist in 0.4.

``make xcheck-bad`` runs the RTL check on a copy of ``vsc_frame_geometry.sv`` in
``build/xcheck/bad`` whose reset branch no longer clears ``beam_ready``, and passes only
if the simulator reports ``beam_ready`` unknown. It did so in all 400 ``clk`` cycles and
exited with 1.

The check covers reset and idle only. The address and data outputs are not checked, since
they may be unknown while their valid is low. An unknown condition of an ``if`` takes the
``else`` branch in the RTL, which can hide an unknown register there, and the gates of the
netlist can resolve an unknown that the RTL keeps, so the two runs can disagree. The
netlist with the ``beam_ready`` flop's reset removed passes, because the synthesized logic
loads a known value into that flop while the core is still in reset.

Release 1.2
-----------

Release 1.2 changes no function, so its testbench, coverage and mutants are those of
release 1.1, and the sign-off command runs them again in both spares configurations. The
checks below run on the routed netlists of release 1.2 (``tests/spares.mk``,
``tools/spares_checks.mk``):

====================================  ====================================================  ============================
check                                 what it shows                                         bad input that fails it
====================================  ====================================================  ============================
``scan-sim-top-spares``               every chain of the tile and of the top shifts and     a spare flop spliced into a
                                      captures, and comes back flop for flop and in order   chain (tile and top)
                                      as released; a spare flop stays off the chains only
                                      with clock, data, scan and reset tied low
``flat-timing-spares``                all 33 rows of flat timing with the top and the       a spare flop renamed in the
                                      tile of release 1.2; spare flops with their clock     tile (4 registers reached by
                                      tied low are counted apart                            no clock)
``xcheck-spares``                     the four-state reset check on both routed netlists    a spare flop driving
                                      with the kit's cell models                            ``beam_ready`` with its
                                                                                            reset cut from its tie
``equivalence-spares-tile``,          each level equals its released routed netlist         a spare inverter on a
``equivalence-spares-top``            register by register; every added cell is a spare     register's data pin
``floorplan-check-spares``            tile utilization in its band (0.625); the top         the top's pending row
                                      region's 0.743 within its pending row                 bounded at 0.730
``spares-list-check``                 the committed spare and clock lists equal the         one place changed in a copy
                                      stage's
====================================  ====================================================  ============================

All passed on the final databases of run ``spares``. The four-state check covers reset and
idle only and does not observe the spares' open outputs. The equivalence proofs compare
routed netlists, and the link to the RTL rests on the proofs of releases 1.0 and 1.1. The
chain comparison goes by flop name and order and does not compare each chain's clock with
the released one.

Release 1.3
-----------

Release 1.3 changes the top alone, in metal on spare cells of release 1.2, and keeps the
tile of release 1.2. The checks of release 1.2 run on the routed ECO 2 top beside that tile
(``tests/eco2_checks.mk``, ``tools/eco2_checks.mk``). They read the stage's results in
``build/eco2/flow`` and the patched copy as they stand and rebuild neither, and their work
folders are under ``build/eco2/checks``. The proof and the four-state check copy the RTL and
the bench out of the patched copy first, since the copy can be rebuilt while they run.

====================================  ====================================================  ============================
check                                 what it shows                                         bad input that fails it
====================================  ====================================================  ============================
``flat-timing-eco2``                  all 33 rows of flat timing with the top of release    the third tile without
                                      1.3 and the tile of release 1.2; the spare flops      parasitics
                                      with their clock tied low are those of release 1.2
                                      less the two that became registers
``scan-sim-top-eco2``                 every chain shifts and captures; chain 7 is that of   the two new flops in the
                                      release 1.2 with exactly the two new flops after      other order, and both moved
                                      ``u_regfile.irq_enable[1]`` and ahead of              to a ``clk`` chain
                                      ``u_regfile.tilt_ctrl_index[2]``, and every other
                                      chain is as released
``xcheck-eco2``                       the four-state reset check on both routed netlists    both new flops with their
                                      with the patched copy's bench, ``ahb_irq`` included   reset cut off
``floorplan-check-eco2``              the top's floorplan targets, with figures equal to    the top's pending row
                                      those of release 1.2                                  bounded at 0.730
``equivalence-eco2``                  the patched RTL equals its synthesized netlist, and   the OR gate that sets
                                      that netlist equals the routed top register by        ``COMMIT_DONE`` with its
                                      register                                              second input on a tie
====================================  ====================================================  ============================

Each target has a ``-bad`` twin, which passes only when the check fails on its bad input.
All ten passed with ``THREADS=4`` on the databases that the stage first wrote with
``nets_changed = 40`` in ``build/eco2/flow/eco2_record.txt``. On the stage as it stands
(run ``eco2_metal4``: kept wires and the changed nets on Metal2 to Metal4, ``nets_cleared =
11``) the five checks passed again with the figures below (run ``eco2_checks_metal4``); the
``-bad`` twins were not run again on that layout.

Flat timing
~~~~~~~~~~~

The worst slacks are those of release 1.2 in every session, so no new path is the worst:

=======  ======  ==========  =========
mode     corner  setup (ns)  hold (ns)
=======  ======  ==========  =========
func     slow    +0.316      +0.259
func     fast    +1.836      +0.079
shift    slow    +10.265     +0.259
shift    fast    +13.633     +0.079
=======  ======  ==========  =========

The summary reads ``flat timing: 33 rows judged, 33 pass, 0 fail``. Each session counts 16,633
registers, 15,747 on ``clk`` and 616 on ``hclk`` (614 in release 1.2), none without a clock,
and 270 spare flops with their clock tied low (272 in release 1.2), 110 at the top and 40 in
each tile. ``flat-timing-eco2-bad`` leaves ``u_tile_2`` without parasitics, and the session
refused it (``flat timing: 17479 drivers without parasitics, 219 in part``).

Each session also reports the worst setup and the worst hold path through the 14 cells of the
change (``FLAT_THROUGH``): paths that leave an output of one of them, and paths that end at
one of their inputs other than a clock pin. The check fails if a report lacks either line,
but it does not judge the slack, which the rows above already cover. Run
``eco2_checks_metal4``:

=======  ======  ==========================================  ======================================
mode     corner  worst setup through the change (ns)         worst hold through the change (ns)
=======  ======  ==========================================  ======================================
func     slow    +4.907, ``access_index[0]`` to              +0.487, ``S`` to ``E``'s ``SCD``
                 ``ahb_hrdata[2]``
func     fast    +7.463, the same path                       +0.144, the same path
shift    slow    +23.633, ``scan_en`` to ``S``'s ``SCE``     +0.487, ``S`` to ``E``'s ``SCD``
shift    fast    +28.599, the same path                      +0.144, the same path
=======  ======  ==========================================  ======================================

With ``ECO2_CELLS=no_such_cell`` the two slow sessions stopped with ``no cell matches
FLAT_THROUGH`` (make then started no other), no report held the two lines, and
``flat-timing-eco2`` failed; that was run once by hand and is not a ``-bad`` target.

Scan chains
~~~~~~~~~~~

``tests/scan/chain_growth.py`` takes new flops by instance name with ``--insert
AFTER:NEW[,NEW...]=CLOCK``, since the spare flops keep their spare names. The flops must follow
``AFTER`` directly and in the order given, on a chain of that clock, and the flop that followed
``AFTER`` in the released chain must follow them. The shift passed on all eight chains
(48,212 shifted bits and 66 known captures compared, 8,052 of 16,585 flops changed in the
capture), and the comparison with the routed top of release 1.2 passed:

=====  ======  ===========  ===========
chain  clock   release 1.2  release 1.3
=====  ======  ===========  ===========
0-2    clk     2,520        2,520
3      clk     2,524        2,524
4      clk     1,888        1,888
5-6    clk     1,864        1,864
7      hclk    613          615
=====  ======  ===========  ===========

.. code-block:: text

   chain 7: spare_c09_sdfrbp_0, spare_c09_sdfrbp_1 after u_regfile.irq_enable[1]$_DFFE_PN0P_, ahead of u_regfile.tilt_ctrl_index[2]$_DFFE_PN0P_

``scan-sim-top-eco2-bad`` rewires the scan inputs in two copies of the top. In the first the
two flops are taken in the other order, and in the second both are moved ahead of
``u_averager.threshold[3]`` on chain 4. The comparison failed on each:

.. code-block:: text

   chain growth: spare_c09_sdfrbp_0, spare_c09_sdfrbp_1: not in this order right after u_regfile.irq_enable[1]
   chain growth: chain 4: spare_c09_sdfrbp_0, spare_c09_sdfrbp_1 on a chain of clk, hclk, not hclk
   chain growth: spare_c09_sdfrbp_0, spare_c09_sdfrbp_1: u_regfile.irq_enable[1] is not on chain 4

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

The routed top and tile passed with the kit's cell models (``XCHECK PASS, 400 clk and 160
hclk cycles without an unknown control output``). ``xcheck-eco2-bad`` connects the reset pins
of both new flops to an undriven net in a copy of the top, and ``ahb_irq`` was unknown in all
160 ``hclk`` checks (``XCHECK ahb_irq is 0000000x at 87000``, then ``XCHECK FAIL, 160 unknown
control outputs``). A copy with one of the
two resets cut passes, because ``ahb_irq`` takes the AND of the two flops and the other
flop's 0 masks the unknown one. ``xcheck-eco2-resets`` (``tests/eco2_resets.mk``) runs the
check with one reset at a time, and its ``-bad`` twin fails such a copy and one whose reset
pin is on a core reset net (`Reset cases of ECO 2 <../runs/eco2_resets.rst>`__).

Floorplan
~~~~~~~~~

The top of release 1.3 gives the line of release 1.2 unchanged (``floorplan holds (4659.84 x
1341.90 um, aspect 3.47, top region 1028.16 um, utilization 0.743)``), and the target fails if
the two outputs differ. With the pending row bounded at 0.730 the check reported ``MISS top
region utilization 0.743 over 0.72, beyond the 0.73 that signoff/pending lists``.

Equivalence
~~~~~~~~~~~

The proofs follow those of ECO 1. The patched RTL is proved against the synthesized copy
(``build/eco2/synth/vsc_top.v``) with its stages as hints, and that netlist against the
netlist written from the stage's ``6_final.odb``, register by register, with ``scan_en`` and
``scan_mode`` held at 0. Fill and diode cells and ``scan_out`` are taken off as before.

The checker pairs registers by name, and by behaviour where no name matches. A pair found
by behaviour that differs ends undecided (exit 2, ``unmatched-registers``), so in the
routed copy ``spare_c09_sdfrbp_0`` and ``spare_c09_sdfrbp_1`` take the instance names of
``u_regfile.irq_status[2]`` and ``u_regfile.irq_enable[2]`` in the synthesized netlist
(``EQ_ECO2_PAIRS``). The names only tell the checker which registers to compare, so a wrong
pair fails and cannot pass. The unpaired registers must be exactly the 110 spare flops left
and the four lockup latches of the top's chains.

=======================================  ==============  ====  =========
proof                                    verdict         exit  wall time
=======================================  ==============  ====  =========
RTL against the synthesized netlist      EQUIVALENT      0     5.5 s
synthesized against routed netlist       EQUIVALENT      0     1.8 s
the same on the bad copy                 NOT-EQUIVALENT  1     1.0 s
=======================================  ==============  ====  =========

The whole of ``equivalence-eco2`` took 9 s. On the bad copy the checker gave:

.. code-block:: text

   Found difference for PO: u_regfile.irq_status[2]$_DFF_PN0_:data (index 0)
   diagnosis: suspect: spare_c09_tielo_4 (sg13g2_tielo) net spare_c09_tie_4, should be the golden's _25169_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)

Without the names the same bad copy ended ``INCONCLUSIVE (exit 2): unmatched-registers``.
The stage's first database, whose OR gate took ``_17141_`` (``req & ~(ack_seen &
engaged_seen)``) in place of ``done``, ended NOT-EQUIVALENT in the same way, with ``req`` 1 and
``ack_seen`` 0. The connection list now takes ``_17143_``, the output of ``_43581_``, which is
``req & ack_seen & engaged_seen``.

Not checked
~~~~~~~~~~~

The four-state check covers reset and idle only, so it sees no commit and no read of bit 2.
The flat timing reports the worst paths through the cells of the change but does not judge
them apart from the rows. The chain comparison goes by flop name and order, and the proofs compare the
routed top with the synthesized copy, so the tile rests on the checks of release 1.2.

Release 1.4
-----------

Release 1.4 adds fill to the streams of the tile of release 1.2 and the top of release 1.3 and
changes nothing in either database (:doc:`fill`). Each level's database of release 1.4 is its
release's, read and written again, so the checks of releases 1.2 and 1.3 on those databases
hold for release 1.4 as they are: flat timing (33 rows), the scan shift of every chain, the
four-state check and the floorplan check. What the fill itself could break is checked by
these:

================================  ====================================================  ==============================
check                             what it shows                                         bad input that fails it
================================  ====================================================  ==============================
``fill-check``                    every cell of each filled stream equals its           a Metal2 wire added, Activ
                                  release's on every layer but the fill, the fill       fill over a cell and a Metal2
                                  stands only in the level's own top cell (and the      fill box at the tile's edge
                                  tile's cell of the top equals the filled tile), no
                                  device fill over an instance, no TopMetal2 fill in
                                  the tile, every fill shape at its margin from the
                                  outline
``fill-netlists``                 each level's routed netlist of release 1.4, written   the tile of release 1.0 in
                                  by one writer, is the same text as its release's      place of that of 1.2
``fill-timing``                   worst setup and hold and the ten worst paths of       a slack limit of 1 ns; fill
                                  each level, mode and corner with the level's fill     crowded beside ``net3695``;
                                  grounded, none negative                               fill onto its wires
``fill-flat-timing``              the 33 rows of flat timing across both levels with    (the rows of ``flat-timing``)
                                  the fill's parasitics
================================  ====================================================  ==============================

The sign-off command judges the rest at each level: DRC with the filled stream (at the top
with the kit's density rules), LVS with the fill, and a ``[frozen]`` table that finds nothing
added, removed, moved, resized or rerouted against the released database.

Release 1.5
-----------

Release 1.5 mends three faults of the top region in metal on spare cells of the top of
release 1.3, beside the filled tile of release 1.4, and fills the changed top again
(:doc:`eco3`). Six runs of the patched copy's bench test the mends against the
specification and the interface; each fails on the copy of release 1.3 and passes on that of
release 1.5:

=========================  =======================================================================
run                        what it checks
=========================  =======================================================================
``one_column_gap``         gaps of one member column each write their column before the next
                           fan, with data from their own fans
``column_outside_volume``  a one-column gap with nothing to write, then a set committed with
                           ``FRESH`` and a sweep: no write outside the new set's volume
``last_column_late``       a last member column 117 rows after the one before it is written
                           before the next fan
``front_skipped``          a sweep whose first gap is skipped covers ``[1000, 4000)`` in its
                           next gap, two later skipped gaps leave the front, and a direction-0
                           sweep whose first gap is skipped covers ``[-4000, -1000)``
``front_first_sweep``      the same as the first sweep after power-up and after ``rst_n``
``commit_core_reset``      commits and tilt writes with ``rst_n`` asserted after the ``clk``
                           domain has taken them and before the busy bit falls (650 ns resets
                           and 1 ns pulses): the busy bit stays 1 through the reset,
                           ``COMMIT_DONE`` and ``ahb_irq`` rise only as it falls after the
                           release, and the sweeps after show the last set in force
=========================  =======================================================================

Every write is checked against the reference model, and a bounded wait of 6,000 ``clk``
cycles before the next fan names any word not yet written. ``make eco3-mutants`` plants 12
faults in the three mends (each undone, taken a cycle late, limited to one direction or to the
row feed, the reset copy released after one flop, reset by ``ahb_hresetn`` or clocked by
``clk``) and passes only if each fails one of the six runs; all 12 are caught, and the fourteen
runs of release 1.3's bench catch one of them.

The checks of release 1.3 run on the routed top of release 1.5 beside the tile of release 1.2
(``tests/eco3_checks.mk``, ``tools/eco3_checks.mk``), with work folders under
``build/eco3/checks``:

====================================  ====================================================  ============================
check                                 what it shows                                         bad input that fails it
====================================  ====================================================  ============================
``flat-timing-eco3``                  all 33 rows of flat timing, with the worst setup      the third tile without
                                      and hold path through all nine cells of the change    parasitics, and a cell of
                                      in each session; four spare flops fewer tied          the change that matches
                                                                                            nothing
``scan-sim-top-eco3``                 every chain shifts and captures; chain 7 is that of   the commit pair in the other
                                      release 1.3 with the commit pair after                order, and the tilt pair
                                      ``u_regfile.u_commit_crossing.data_held[72]`` and     moved to a ``clk`` chain
                                      the tilt pair after ``u_regfile.tilt_data_read[31]``
``xcheck-eco3``                       the four-state reset check on both routed netlists    ECO 2's two registers with
                                                                                            their reset cut
``xcheck-eco3-resets``                the same with ``ahb_hresetn`` alone and ``rst_n``     the commit pair's reset
                                      alone, each with a commit                             pins undriven
``floorplan-check-eco3``              the floorplan figures equal to those of release 1.3   the top's pending row
                                                                                            bounded at 0.730
``equivalence-eco3``                  the patched RTL equals its synthesized netlist, and   the commit handshake's AND
                                      that netlist equals the routed top register by        gate with an input on a tie
                                      register, the new flops paired by name
``fill-check-eco3``                   the filled stream of release 1.5 equals its routed    release 1.4's filled stream
                                      stream in every cell but the fill, as ``fill-check``  in its place, and a fill box
                                      does for release 1.4                                  inside a cell
====================================  ====================================================  ============================

All seven and their ``-bad`` twins passed on the stage as it stands (run ``eco3_checks``).
The scan check found that a first layout had moved the scan input of ``front[9]`` behind
the new select gate, which the functional proofs cannot see.

Not checked in release 1.5:

* The four-state check of the routed top sees nothing of ECO 3 in reset and idle: open inputs
  on the new gates and the new flops with their resets cut pass it. The single-reset check
  sees unknown commit-side flops only because it makes a commit.
* No check at the ports tells which reset the new flops take. The routed proof does (a copy
  with the commit pair on an ``ahb_hresetn`` net was NOT-EQUIVALENT), but that copy is not a
  target.
* No simulation of a routed netlist makes a tilt access, so the tilt pair runs only in the RTL
  bench.
* Two of the 12 mutants are caught only by a bound of two ``hclk`` cycles from the release of
  ``rst_n`` to the fall of ``COMMIT_BUSY`` and by 1 ns pulses of ``rst_n``; the specification
  gives neither a commit latency nor a least ``rst_n`` width.

Release 1.6
-----------

Release 1.6 changes how each handshake ends in a core reset, in metal on spare cells of the
top of release 1.5 (:doc:`eco4`). Its RTL keeps every port and register of release 1.5 at the
same cycles in a zero-delay simulation, except that ``TILT_DATA`` loads one ``hclk`` edge
later, so the bench of release 1.5 with ECO 3's six runs is its bench, and
``commit_core_reset`` passes unchanged. The fault that ECO 4 mends cannot be seen in a
zero-delay simulation, where every flop samples the same value. The reset-path check
(``tests/resets/reset_paths.py``) shows it in the netlist instead. It reads a flat netlist with
the kit's Liberty and the RTL's hierarchy, and fails if a register that the core reset clears
reaches, through logic alone, the data pin of an ``hclk`` register that the core reset does
not clear, unless that register is the first stage of a synchronizer wrapper
(``vsc_sync``, ``vsc_reset_sync``, ``vsc_sync_single``).

The checks of release 1.5 run on the routed top of release 1.6 beside the same tile
(``tests/eco4_checks.mk``, ``tools/eco4_checks.mk``), with work folders under
``build/eco4/checks``:

====================================  ====================================================  ============================
check                                 what it shows                                         bad input that fails it
====================================  ====================================================  ============================
``reset-paths-eco4``                  no path from a register that the core reset clears    both netlists of release 1.5
                                      into an ``hclk`` register other than a                (``reset-paths-eco3-bad``:
                                      synchronizer's first stage, in the synthesized and    exactly its 37 paths)
                                      the routed top; release 1.4's top passes too
                                      (``reset-paths-eco2``)
``crossing-sim-eco4``                 the crossing alone with its core reset synchronizer,  a copy without ``live_seen``
                                      a model of the ``clk`` side and random writes and     in the request's set term
                                      ``rst_n`` pulses of 1 to 300 ns, 42 runs of both      (``crossing-sim-eco4-bad``:
                                      forms over seven ``clk``:``hclk`` ratios: no stale    takes after the end and
                                      end, lost access, take after the end or torn held     stale ends in 12 runs)
                                      data; release 1.5 passes too (``crossing-sim-eco3``)
``flat-timing-eco4``                  all 33 rows of flat timing, with the worst setup      the third tile without
                                      and hold path through all twelve cells of the change     parasitics, and a cell of
                                      in each session; six spare flops fewer tied           the change that matches
                                                                                            nothing
``scan-sim-top-eco4``                 every chain shifts and captures; chain 7 is that of   the commit ``busy_last``
                                      release 1.5 with the commit crossing's three new      behind the flop that follows
                                      flops after                                           it, and the tilt crossing's
                                      ``u_regfile.u_commit_crossing.data_held[53]`` and     three moved to a ``clk``
                                      the tilt crossing's after                             chain
                                      ``u_regfile.u_snapshot_crossing.snapshot[30]``
``xcheck-eco4``                       the four-state reset check on both routed netlists    ECO 2's two registers with
                                                                                            their reset cut
``xcheck-eco4-resets``                the same with ``ahb_hresetn`` alone and ``rst_n``     both ``busy_last`` flops'
                                      alone, each with a commit                             reset pins undriven
``floorplan-check-eco4``              the floorplan figures equal to those of release 1.5   the top's pending row
                                                                                            bounded at 0.730
``equivalence-eco4``                  the patched RTL equals its synthesized netlist, and   the ``COMMIT_DONE`` gate
                                      that netlist equals the routed top register by        with an input on a tie
                                      register, the new flops and both busy flops paired
                                      by name
``fill-check-eco4``                   the filled stream of release 1.6 equals its routed    release 1.5's filled stream
                                      stream in every cell but the fill                     in its place, and a fill box
                                                                                            inside a cell
====================================  ====================================================  ============================

All nine and their ``-bad`` twins passed on the stage as it stands (run ``eco4_checks``).

Not checked in release 1.6:

* The reset-path check judges structure. It does not time how long the ``busy`` flop has to
  resolve after it samples ``ending`` as it falls, which the flat timing bounds only as the
  slack of the paths that start there.
* On the routed top the check and the proof take the two busy flops under the names of the
  synthesized registers (``u_busy_sync.q``); the layout keeps their names of release 1.5.
* No simulation of a routed netlist makes a tilt access or places ``rst_n`` in the last
  ``hclk`` cycle of a handshake.
* The second take of an access after a short pulse of ``rst_n`` is allowed by the interface
  and not checked for; the bench's 1 ns pulses pass with or without it.
* ``ahb_irq`` might glitch low for a moment at the edge after ``COMMIT_DONE`` is set, where
  two inputs of its gate change; this was timed at the slow corner only
  (:doc:`design_review`, E4-4).

Where each check runs
~~~~~~~~~~~~~~~~~~~~~

CI (``make test``) builds every level from the committed files, both fills included, and runs
the checks of the current release's design and layouts. ``make signoff`` runs the sign-off
command on all ten configurations and every own check of every release.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - checks
     - CI
     - ``make signoff``
   * - layout of every level and both fills, ``model-selftest``, ``sram-checks``
     - yes
     - yes
   * - lock, design, bench, coverage and mutants of the current design (``bench-eco4``)
     - yes
     - yes (the sign-off of ``vsc_top_eco4``)
   * - ``early`` on both placed levels, ``layout-checks``, ``spares-list-check``
     - yes
     - yes
   * - ``scan-sim-top-eco4``, ``xcheck-eco4``, ``xcheck-eco4-resets``, ``floorplan-check-eco4``, ``fill-check-eco4`` with ``fill-check-eco4-bad``, ``reset-paths-eco4`` with ``reset-paths-eco3-bad``, ``crossing-sim-eco4`` with ``crossing-sim-eco4-bad``
     - yes
     - yes
   * - ``equivalence-spares-tile`` (the tile's last netlist), ``equivalence-eco4`` (the top's), ``flat-timing-eco4``
     - yes
     - yes
   * - the checks of release 1.5 (``eco3-mutants``, the ``-eco3`` checks), ``reset-paths-eco2`` and ``crossing-sim-eco3``
     - no
     - yes
   * - the checks of releases 1.3 and 1.4 (``commit-done-mutants``, the ``-eco2`` checks, ``fill-check``, ``fill-netlists``, ``fill-timing``, ``fill-flat-timing``)
     - no
     - yes
   * - bench, coverage and mutants of releases 1.0, 1.1, 1.3 and 1.5 (``bench``, ``bench-eco1``, ``bench-eco2``, ``bench-eco3``)
     - no
     - yes (their sign-offs)
   * - the checks of releases 1.0 to 1.2 (``scan-sim-routed``, ``scan-sim-top``, ``flat-timing``, ``xcheck``, ``equivalence`` and their ``-eco1`` and ``-spares`` forms)
     - no
     - yes
   * - the kit's extra DRC rules on the filled top of release 1.5 (``drc-extra-eco3``)
     - no
     - no (run once, ``top_eco3_drc_extra``)
