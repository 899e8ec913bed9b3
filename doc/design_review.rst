Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only
the requirements and the plan. They worked concrete cases through it and reported the
faults that they could show. The table keeps each failing case, its severity, the fix
now in :doc:`specification` (or the reason for none) and the test or run that covers it.
DR rows come from the review of the architecture plan, IR rows from a second reading of
that plan, SR rows from the review of this specification, and FR rows from the reviews of
the tile's second floorplan, which dropped the logic column, and of the top's taller die.
ER rows come from the review of ECO 1 (:doc:`eco1`), given the requirements, the
specification change and the ECO plan, E2 rows from the review of ECO 2 (:doc:`eco2`), and E3
rows from the review of ECO 3 (:doc:`eco3`).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Single-port parking SRAMs carry at most 0.5 words a cycle, which is exactly
       the 4 voxels a cycle goal with whole words and no stall.
     - Reads are issued at dispatch, so the old word is usually back when its result
       arrives and the word is blended through the register bypass. Parking serves
       only while the store lags. Split pairs are merged into one word.
     - Run ``workload`` (rate figure), run ``split_stall``, averager model.
   * - DR-2
     - serious
     - One local-beam field on the beam bus writes beam 15, 30 or 45 into the wrong
       place of one of its two tiles.
     - The bus carries the 6-bit global beam and each tile subtracts ``15 * index``.
       Tile 3 keeps beams 45 to 59.
     - Run ``beam_boundary``.
   * - DR-3
     - serious
     - One walk over a row's words keeps tiles 1 to 3 idle while tile 0 works.
     - One walker per tile sector and a round-robin arbiter over free tiles.
     - Run ``workload`` (rate figure).
   * - DR-4
     - serious
     - A frame update overtakes segments waiting in tile 0's equalizer.
     - The equalizer delays every command, in order, and a segment latches its
       slots when its reads start.
     - Run ``frame_change``, dispatch protocol model.
   * - DR-5
     - serious
     - Two segments of one tile needing word and beam crossings ask one SRAM for more
       reads than the cycles allow.
     - Beam step at most a quarter pitch, so a segment spans at most four beams; every
       segment makes ``R = 4`` reads per SRAM in its ``T_SEG = 4`` cycles.
     - Tile assertion on the window, run ``footprint``, latency monitor (least equals
       greatest).
   * - DR-6
     - serious
     - Counting registers gives 33 cycles for tile 3 with ``Lt = 24``.
     - Round trip ``9 + Lt`` between named registers, ``Lt = 22``, 31 cycles.
     - Run ``workload`` (round-trip figures).
   * - DR-7
     - serious
     - Site-to-site clock limits allowed 1.6 ns of skew against 0.8 ns.
     - Whole-die clock budget: site means within 0.2 ns, registers within 0.15 ns of
       their site mean, SRAM clocks 0.1 to 0.3 ns early.
     - Flat timing across both levels (not run yet).
   * - DR-8
     - serious
     - SRAM input hold of up to 1.4 ns at the slow corner was misread.
     - Every SRAM input comes from a register, hold delay budgeted in the pin
       channels at both corners.
     - Hold at the SRAM pins after placement and in sign-off.
   * - DR-9
     - serious
     - The 784.48 um SRAMs did not fit the top region or the tile.
     - Tiles about 960 um wide, ``u_park_data`` rotated.
     - Floorplan check in CI, sign-off macro checks.
   * - DR-10
     - serious
     - A core reset with reads outstanding lets old returns be blended into new
       words.
     - The store's controller is reset with ``rst_n``; ``vs_rd_data_ready`` is low in
       reset.
     - Run ``rst_core``.
   * - DR-11
     - serious
     - A synchronizer on the AHB-Lite reset loses a transfer in the first cycle
       after release.
     - ``ahb_hresetn`` is used directly.
     - Run ``rst_ahb``.
   * - DR-12
     - serious
     - A registered ``scan_en`` reaches tile 3 four cycles late.
     - ``scan_en``, ``scan_mode`` and the test reset are buffered feedthroughs.
     - Scan shift simulation (not run yet), sign-off timing in ``shift``.
   * - DR-13
     - not a fault
     - Port budgets were taken from the ``clk`` pin.
     - None. Budgets count from the mean arrival at the port registers.
     - Sign-off clocks check.
   * - DR-14
     - minor
     - Beam-write fields added up wrongly.
     - 82 bits, see :doc:`bus_plan`.
     - Bus plan.
   * - DR-15
     - serious
     - Derate on the unshared clock path leaves top-to-tile hold about 0.3 ns short.
     - Tile budgets include it, and station inputs carry hold delay.
     - Flat timing, hold in all four sites (not run yet).
   * - DR-16
     - minor
     - The first outline is 5.5% over the stated area.
     - The outline follows from the cell count at RTL freeze.
     - Cell counts and utilization in the floorplan document.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - IR-1
     - serious
     - A store with one in-order queue for reads and writes deadlocks: the block
       holds read data back while the write that would free the queue waits.
     - The interface requires the store to accept writes without waiting for read
       data to be taken.
     - Run ``split_stall`` with the single-queue store model, averager model.
   * - IR-2
     - serious
     - A fan held back by ``beam_ready`` for thousands of cycles takes the motor
       angle of its acceptance.
     - The angle and direction are latched in the first cycle in which
       ``beam_valid`` and ``beam_first`` are both high.
     - Run ``held_fan``.
   * - IR-3
     - serious
     - Settings committed for the next sweep are loaded while the old sweep's last
       gap is still being scanned.
     - Settings are applied at the new sweep's first gap, after the averager has
       emptied, which is after the old sweep's last dispatch and last blend.
     - Run ``regs`` (commit during a sweep), run ``two_sweeps``.
   * - IR-4
     - serious
     - ``ahb_hresetn`` clears the held settings while the ``clk`` domain captures
       them.
     - The held data has no reset and changes only while no transfer can be in
       progress; the reset clears the request side only.
     - Run ``rst_ahb``.

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - serious
     - With the store answering 35 cycles after acceptance (inside the first stated
       24 to 40), every word is parked, and each then costs a park write and a park
       read: 0.493 words a cycle, 3.94 voxels a cycle.
     - The store is specified at 16 to 26 cycles after acceptance, so old words lead
       their results and every word takes the bypass. The old-word queue grows to 16.
       Dispatch stops while words are parked, so the park queue drains after a stall.
     - Run ``workload`` (rate at the stated latency), run ``split_stall``, averager
       model.
   * - SR-2
     - serious
     - Dispatch gated by credits alone overflows the 4-entry read request queue while
       ``vs_rd_ready`` is low.
     - ``avg_credit_ok`` also needs two free read request entries.
     - Run ``split_stall`` (read request stalls).
   * - SR-3
     - serious
     - A bypass blend with the 2-entry write queue full loses the word.
     - A word is blended only with room in the write queue, otherwise parked.
     - Run ``split_stall`` (short and long write stalls).
   * - SR-4
     - serious
     - In a fresh sweep no old word ever arrives, so parked words never drain.
     - A fresh word needs no old word: it takes the bypass or drains at once.
     - Run ``two_sweeps`` (fresh first sweep longer than 256 words).
   * - SR-5
     - serious
     - A tilt table that makes frame angles step back gives overlapping gaps, and an
       address is read and written twice in one sweep.
     - A gap covers only the angles beyond the sweep's scan front; a gap that does not
       advance it is skipped.
     - Reference model; directed fans with a non-monotonic tilt (not run yet).
   * - SR-6
     - serious
     - A volume over half the beams leaves two tiles idle, 3.8 voxels a cycle.
     - The rate goal is stated for volumes that span all four sectors; the workload
       uses one.
     - Run ``workload``.
   * - SR-7
     - serious
     - ``TILT_BUSY`` cleared before the read data's snapshot arrived returns the old
       entry.
     - The read data travels with the access's acknowledge.
     - Run ``regs`` (read back at once after each write).
   * - SR-8
     - serious
     - The specification lacked the floorplan, clock and port budgets, the IR split,
       the scan plan and the bus tracks.
     - Sections Clock budget, Power, Scan and Floorplan, with :doc:`budgets` and
       :doc:`floorplan`; tracks in :doc:`bus_plan`.
     - Floorplan check in CI, flat timing (not run yet).
   * - SR-9
     - minor
     - The rate figure of 7.5 voxels a cycle ignored the uneven sectors.
     - Corrected to 7.1 (tiles 1 and 2 take 13 segments a row).
     - Run ``workload``.
   * - SR-10
     - minor
     - A split pair's second half is not measured, or measured as 32.
     - Each half is measured against its own dispatch cycle and tile.
     - Run ``workload`` and ``split_stall`` (least equals greatest).
   * - SR-11
     - minor
     - A result register that keeps its last word corrupts words passing through the
       OR at the result station.
     - The result register holds zero when it holds no word.
     - Run ``beam_boundary`` (alternating tiles).
   * - SR-12
     - minor
     - The scan group was counted as 15 wires.
     - 11 wires.
     - Bus plan.
   * - SR-13
     - minor
     - An ``ahb_hresetn`` right after a commit starts can come before the ``clk``
       domain sees the request.
     - The commit is then taken whole or not at all, and ``COMMIT_BUSY`` reads 0.
     - Run ``rst_ahb``.
   * - SR-14
     - minor
     - The first snapshot after a reset differs from the last one and raises
       ``SWEEP_DONE``.
     - The first snapshot after either reset is only recorded.
     - Runs ``rst_core`` and ``rst_ahb``.
   * - SR-15
     - minor
     - A sticky bad-fan flag raises one interrupt for all later bad fans.
     - The snapshot carries a count of bad fans, and each change raises the
       interrupt.
     - Run ``regs`` (not run yet for two bad fans).

The review also listed behaviour that the specification had left open. Each is now
settled in :doc:`specification` or :doc:`interface`: the ticket queue's push and pop
cycles, the two cycles between a fan's last word and its gap, window reads beyond the
tile, clamping of out-of-range settings, address wrap, gaps beyond 80 degrees, fans
started or restarted without ``beam_first``, a commit in the same write as ENABLE or
FRESH, a W1C against a set, a commit taken at a sweep start, when a sweep ends, the
scheduler's cycles per row, and the tilt tables' contents after reset.

Review of the second tile floorplan
-----------------------------------

The floorplan without the logic column (two corridors beside the SRAM stack, all logic
but the channels' in a southern part, bus pins there, the station hold allowance split
between sender and receiver) went to one reviewer with the requirements before its first
layout. The reviewer worked from the plan, the RTL and the figures of the earlier layouts,
and ran nothing on the new plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FR-1
     - high
     - Two corridors of 28.8 um give the global router about 204 tracks, while at least
       about 208 nets must leave the channels, and the earlier layout joined 419, 337 and
       341 nets to each slot's channel, because synthesis merges the slot choice into the
       byte multiplexer and about 128 read bits a slot leave the channel.
     - The selected bytes are kept as nets of their own, the channels are fenced for
       their own logic, shared nets climb through one buffer a channel, the placer and
       the repairs build no trees or logic across the walls, and the corridors are
       48.0 um, sized from global routing.
     - Runs t1 to t10 in ``runs/tile_floorplan.rst``: 338 nets across 182 tracks with
       28.8 um, 31 tracks of overflow with 48.0 um.
   * - FR-2
     - high
     - The southern part cannot hold the logic at a routable density: 62% of the core
       outside the SRAMs counts the corridors, halos and gaps as free, so the rows average
       75%, and the placer then spills southern logic into the channels.
     - The channels are cut to what their strips and band need plus two spare rows
       (64.26 um, 79.38 um for slot 2), which gives the southern part their height, and
       the spare rows are blocked through global placement. The target is 61%.
     - Run t9: routed with no violation at 61.1% of the core outside the SRAMs.
   * - FR-3
     - medium
     - ``fill_q`` to ``window_q`` climbs at least 802 um to slot 0's band and comes back,
       about 2,400 um of wire and three multiplexer levels in one cycle, with no budget.
     - The path stays in one cycle; the repairs size its long nets, and the repair after
       routing reads sign-off's parasitics. No pipeline stage was added.
     - Run t9: sign-off setup slack +0.088 ns.
   * - FR-4
     - medium
     - The floorplan check still reads one corridor and the logic column, and wants bus
       pins over the SRAMs; the document still names the column and an aspect limit of 4.
     - The check reads both corridors and the channels of each slot, wants the pins in the
       southern part clear of the rails, holds the tile to 60 to 64% on the routed layout
       and the die to an aspect of 2.5 to 3.5.
     - ``make layout-checks`` on the routed layouts.

Review of the top's taller die
------------------------------

The first layout that made the top's die taller for the aspect goal (a clock strip of 32
rows under the tiles, aspect 3.38) went to one reviewer with the requirements. The reviewer
read the plan, the scripts and that layout's logs and flat timing, and ran nothing. The die
that was kept has an empty band along the north edge instead (``runs/top_outline_aspect.rst``),
so the rows below say how each finding bears on it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FR-5
     - high
     - After routing, 84 of the top region's registers lie up to 0.166 ns from their mean
       (the column unit's gated registers and 13 parking address registers), although the
       gate trim left them within 0.013 ns on placement wires.
     - The top region's mean is brought to the tiles' site means after the tree, and the
       kept die leaves the region's geometry as it was; its gated registers end within
       0.070 ns of the mean after routing.
     - Try 3 of ``runs/top_outline_aspect.rst``, flat timing 33 of 33.
   * - FR-6
     - high
     - The SRAM lead step moves nothing: the tree is built of inverters, the first two nets
       up carry the inverted clock, and the first upright one is 0.313 ns early, over the
       limit of 0.3. The parking address SRAM leads by -0.002 ns at the fast corner.
     - An SRAM still short of its target is hung on the nearest upright net with room for
       a load whose arrival comes nearest the target.
     - Try 3: top SRAM leads 0.159 to 0.198 ns slow, 0.065 to 0.075 ns fast.
   * - FR-7
     - high
     - The supply sources for sign-off's IR check still hold the old die's 66 points, and
       the 33 east points lie outside the narrower die.
     - The kept die has the old width and straps; the sources were written again from its
       routed DEF and came out the same.
     - Sign-off's IR check on try 3 (``runs/top_outline_aspect.rst``).
   * - FR-8
     - medium
     - The floorplan document, the integration notes, the README and the open items still
       give the old die and its aspect of 3.69.
     - All four were brought to the kept die with the layout.
     - This commit's documents; ``make layout-checks``.
   * - FR-9
     - low
     - The added rows lie at the south, where nothing needs them, while the region's north,
       with its four SRAMs and the averager, lost 72 um of width; global-route congestion
       rose from 32 to 151 tracks. All the added area is filler.
     - None for the kept die, whose region keeps its width; its band costs 0.37 mm2 against
       the strip's 0.34 mm2, listed in ``doc/floorplan.rst``.
     - Try 3: congestion 45 tracks, no routing violation.

Review of ECO 1
---------------

The reviewer worked the compare exhaustively (every difference from -255 to 255 against
every threshold, and the patched blend in simulation over every new, old and threshold
value at six weights) and found no fault there, nor in the fresh sweep, the masked bytes,
the crossing of the wider hold register, the reset values or the round trip.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - ER-1
     - high
     - Reuse by structural hash fails: two syntheses of release 1.0 and of the patched copy
       with equal settings differ in most of the averager, so unchanged inputs (860 bits
       of the ticket queue) would count as changed and thousands of cells be copied.
     - Inputs are compared by simulating the released routed netlist and the patched
       synthesized netlist over 16,384 patterns drawn per bus in four ways, and released
       nets are reused where their values agree. The released blend bytes hand their loads
       to the copied result (the patched copy keeps both as nets), so 130 inputs change
       (``access``, ``error_first``, ``ahb_hrdata[7:0]`` and the new registers) and 797
       cells are copied. The proof of the final netlist decides whether every reused net
       is right.
     - ``eco1_edits.json`` of the ECO stage; the equivalence of the ECO top with the
       patched RTL.
   * - ER-2
     - medium
     - Hold on the new scan links in shift mode is not repaired if the repair after the
       ECO runs with ``scan_en`` held at 0.
     - The routed top's constraints leave ``scan_en`` free (the tree stage releases it),
       and the ECO's repair reads them, so the scan inputs are timed; it mended hold at a
       new flop's ``SCD`` in the first run.
     - The ECO's sign-off in both modes; the scan shift of every chain of the ECO top.
   * - ER-3
     - medium
     - The nearest leaf can be a gated one (the park read registers' gate lies beside the
       blend), which would load ``threshold`` only after a park read, or a net that sets
       an SRAM's clock lead.
     - A leaf qualifies only if no clock gate lies between it and the clock port, it
       clocks flops alone and its driver is of strength 4 or more.
     - The ECO stage's log names each new flop's leaf; equivalence with the patched RTL.
   * - ER-4
     - low
     - Tying the new flops' ``SCE`` to the port's net would add 40 loads ahead of the port
       buffer.
     - Each new flop takes the ``SCE`` net of the released flop beside it.
     - Sign-off's port budgets for ``scan_*``; the ECO's shift timing.
   * - ER-5
     - low
     - ``threshold``'s reset of 255 is never in force while a sweep runs, since
       ``set_active`` resets to 0 and no sweep runs before a commit.
     - None: the reset value matches ``BLEND_T``'s and costs one register type; the block
       behaves as release 1.0 until a commit brings a threshold.
     - The four-state check of the ECO design.

Review of the spare cells
-------------------------

The plan of section Spare cells (:doc:`floorplan`), the stage and both sign-off
configurations were given to a reviewer who had no part in them, with the requirements and
the architecture's section on spare cells. The reviewer read the released and the stage's
databases, timed the tile with and without its spares on their own parasitics, and checked
placement, but ran no layout, proof or simulation. Decap and IR drop (neither level has
decap, the tile's drop is unchanged), tie fanout and antennas (six pins a tie, one Via1 a
pin, no violation) and the sign-off checks of the tile's first spares run held.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - case
     - severity
     - failing case
     - answer
     - covered by
   * - SR-1
     - high
     - In the tile, 12,891 of 15,621 logic cells (the southern part) lie over 150 um from a
       cluster, up to 470 um. The plan's route over ``u_beam_s2_even`` on Metal5 cannot be
       drawn, since Metal5 runs east to west with eight supply stripes over the SRAM; only
       the corridors remain (629 um of new wire at the median, 953 um at worst). The
       clusters stand in the channels, against the architecture.
     - Open. The southern part has 330 free sites (99.76% full), in gaps of at most 15
       sites, which hold no cluster and no flop, and released cells may not move. The plan
       now gives the corridor route and these figures. The deviation from the architecture
       is stated in the plan and the README.
     - Reach figures of the stage log (run ``spares``); the tile's sign-off.
   * - SR-2
     - medium
     - The free-site scan drops the last gap of every row that ends west of ``u_tile_0``,
       hiding 2,147 sites, half the room east of ``u_park_data``. The top's reach is
       measured to a cluster's centre, which hides 679 cells over 200 um from any spare
       flop.
     - Fixed: the scan stops at a span beyond the row's end and no longer drops the gap
       before it (132,425 free sites, the reviewer's count). The stage reports the reach
       to a spare flop apart, and the plan states it (291 um in the strip east of
       ``u_park_data``, where no gap for a flop lies nearer).
     - Stage log and record of run ``spares``.
   * - SR-3
     - medium
     - The recipe for clocking a spare flop fails in the top: 892 of 907 leaf drivers are
       inverters, so a ``buf_4`` beside one clocks on the wrong edge, and a ``buf_4`` behind
       a leaf adds 0.155 ns. The written reason for tying the clock (leaves at the fanout
       limit) is untrue: 426 of 474 tile leaves and 481 of 907 top leaves have room.
     - Fixed in the plan: a spare flop's clock pin joins a leaf net with fewer than eight
       flops as it stands, and the stage writes the nearest such leaf for every spare flop
       (at most 18 um in the tile, 130 um in the top). The reason for tying is the tree's
       skew and hold as signed off and no clock power in unused flops.
     - ``doc/spares/*_spare_clocks.csv``, written by the stage and compared by
       ``make spares-list-check``.
   * - SR-4
     - medium
     - Two top runs from the same start gave the same placement but 216 different nets.
     - Wrong as stated: between those two runs the stage began to tie the spare flops'
       clock pins, which changed the tie nets. Two runs of the final stage into separate
       folders gave the same DEF and GDS byte for byte.
     - The two runs in runs/spares.rst; CI's rebuild.
   * - SR-5
     - medium
     - The top region's utilization goes from 0.723 to 0.742, with no pending row.
     - Fixed: the pending row gives the new figure (0.743, with the delay cells of SR-7),
       and the floorplan check now excuses a listed miss only up to the figure that its row
       gives (seen to fail with the row at 0.730).
     - ``make floorplan-check-spares`` and ``floorplan-check-spares-bad``.
   * - SR-6
     - low to medium
     - 367 tile spares overlap pin-strip regions by up to 3.34 um of their row, and the
       spares take 534 sites of the rows that hold the SRAM inputs' hold delay.
     - Open, stated in the plan. Those rows are the only free rows of the tile; the spares
       are FIXED, so a later legalization leaves them, and each cluster now carries a delay
       cell (SR-7).
     - The plan; the placement check of the tile's sign-off.
   * - SR-7
     - medium
     - A cluster has no delay cell, while the SRAM inputs beside the channel clusters need
       up to about 1.4 ns of hold.
     - Fixed: each cluster carries one ``sg13g2_dlygate4sd3_1`` (0.58 ns at the slow
       corner), 16 cells a cluster.
     - The spare lists.
   * - SR-8
     - low
     - 104 released tile nets, seven clock leaves among them, were rerouted, contrary to
       the plan's wording.
     - Fixed in the plan, which gives the rerouted nets. The effect is a picosecond or two
       (the reviewer's timing and the sign-off figures).
     - ``nets_rerouted`` of the frozen check; the sign-off slack of both levels.
   * - SR-9
     - low
     - The stage log prints hold slack without parasitics (-0.48 ns in the tile).
     - Fixed: the stage prints no slack; sign-off and flat timing give it.
     - Stage log.
   * - SR-10
     - low
     - A diode from the antenna repair would escape the ``spare_*`` exception; the tile grid
       divides by zero with fewer clusters than channels; the stamps miss the reach aim
       and the tile's LEF; ``make signoff`` names neither spares level.
     - Fixed: a new diode takes the name ``spare_antenna_N``; the division is guarded; the
       stamps hash both; ``make signoff`` runs all five configurations and the checks of
       release 1.2.
     - ``make signoff`` from a clean checkout.

Review of ECO 2
---------------

The plan of ECO 2 (:doc:`eco2`), the stage's script with its connection list and make rules,
and the sign-off configuration of release 1.3 were given to a reviewer who had no part in
them, with the requirements and the specification. The reviewer traced the released nets in
the netlist of release 1.2, checked every new net's function against the RTL of release 1.3
over all 4,096 combinations of its inputs, and read the stage's first layout and the report
of its first sign-off run (``eco2_first``), but ran no layout, proof or sign-off. The
released decodes, the read data with no transfer, the ties, the fanout of every net that
gains a load, the output budgets of ``ahb_hrdata[2]`` and ``ahb_irq``, the chain order and
the new flops' resets and scan enables held.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - case
     - severity
     - failing case
     - answer
     - covered by
   * - E2-1
     - high
     - ``_17141_`` is ``req & ~(ack_seen & engaged_seen)``, not the crossing's ``done``, so
       ``COMMIT_DONE`` would rise while ``COMMIT_BUSY`` is still 1, and while ``rst_n`` is
       low with a commit busy (1,028 of 4,096 input combinations wrong).
     - Fixed: the OR gate takes ``_17143_`` (``_43581_``, ``req & ack_seen &
       engaged_seen``). The first sign-off run had already failed on it.
     - Sign-off's ``equiv`` and ``rtl`` (``ahb_irq`` and ``ahb_hrdata[2]`` differed in
       ``eco2_first``, pass in ``eco2_layout``); the ``commit_done`` run; the reviewer's
       exhaustive check, which finds no mismatch with ``_17143_``.
   * - E2-2
     - high
     - The ``[frozen]`` table's ``layers`` list is read by the sign-off as layers that must
       not change, so a list of the changed layers fails every metal-only change (Metal1:
       30 changes in ``eco2_first``).
     - Fixed: the list names the layers that the change leaves alone (Cont, Via4, Metal5 and
       the layers above, since the stage keeps its nets to Metal2 to Metal4), and the plan
       gives the changed masks.
     - Sign-off's ``frozen``.
   * - E2-3
     - high
     - Tie cells whose every load was taken were disconnected, and sign-off counted them as
       removed (``cells_removed`` 4 against a goal of 0).
     - Fixed: such a tie keeps its net with the driver alone; the structure check passes.
     - Sign-off's ``frozen``, ``goals`` and ``structure``.
   * - E2-4
     - medium
     - The new flops keep spare names, and the register item of the equivalence check passed
       while ``irq_status[2]`` had no partner; only the outputs caught it.
     - Fixed: the new registers' output nets take the names of the synthesized registers'
       outputs, so that a proof can pair them by net.
     - Sign-off's ``equiv``; the project's own proof of release 1.3.
   * - E2-5
     - low
     - The goal of 150 rerouted nets rested on "fewer than one net moved aside for each new
       net", but the spares stage moved about one aside for each (392 new, 786 rerouted).
     - Fixed in the plan: about 80 nets are expected. The goal, set before the first run,
       stays at 150; the stage reroutes 42.
     - ``nets_rerouted`` of the frozen check.
   * - E2-6
     - low
     - A hold repair with the delay cell takes three lines of the connection list, not one,
       and a cluster has one delay cell. The stage printed hold slack without parasitics.
     - Fixed in the plan; no repair is needed (+0.144 ns at the fast corner on the worst new
       path, from the flat timing of release 1.3). The stage prints no slack.
     - Sign-off's ``slack``; flat timing of release 1.3.
   * - E2-7
     - low
     - The plan had no answer for an antenna that only a diode would mend.
     - Fixed in the plan: the router's jumper first, then a split with the cluster's free
       buffer. The router needed one jumper and the check finds no violation.
     - Sign-off's ``antenna``.
   * - E2-8
     - low
     - The four-state check releases both resets together. After ``ahb_hresetn`` alone
       ``ahb_irq`` is 0 in the netlist of release 1.3, and after ``rst_n`` alone from power-up
       it is unknown, as the specification allows and as in release 1.2, but neither is
       stated or tested.
     - Fixed in release 1.4 (review finding RV-11): the four-state check runs on the routed
       top with each reset alone and passes, and the ``commit_done`` run has both resets low
       together, a commit written as ``COMMIT_BUSY`` falls and a second seed.
     - ``xcheck-eco2-resets`` and its ``-bad`` twin; the ``commit_done`` run
       (`Reset cases of ECO 2 <../runs/eco2_resets.rst>`__).

Review of the fill
------------------

The plan of the fill (:doc:`fill`), the stage's script and make rules, the requirements and
the kit's density and fill rules were given to a reviewer who had no part in them, asked to
break them with concrete cases. The reviewer filled the tile again with the stage, measured
the probe streams of both levels with small scripts and ran the kit's fill rules on the tile,
but ran no sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - case
     - severity
     - failing case
     - answer
     - covered by
   * - FL-1
     - high
     - Metal2 to Metal4 pieces of 5 x 10 um: the kit's deck judges the greatest fill width on the box (MnFil.a2), 5,131, 3,687 and 6,931 markers in the tile.
     - Fixed: pieces of at most 5 x 5 um. The first tile sign-off had failed on the same rule.
     - Sign-off's ``drc`` of ``vsc_tile_fill`` and ``vsc_top_fill``.
   * - FL-2
     - high
     - The outline was read to whole microns, so fill came 1.5 um from the tile's north edge and TopMetal1 fill 2.9 um from the top's.
     - Fixed: the outline is kept in database units.
     - ``fill-check`` holds every fill shape to its margin from the outline; its ``-bad`` twin fails a shape at the edge.
   * - FL-3
     - high
     - GatPoly fill 0.635 to 0.76 um apart where the kit asks 0.8 um (GFil.c), seven pairs in the tile.
     - Fixed: each layer has its own least space between fill shapes.
     - Sign-off's ``drc`` of the tile (with the kit's extra rules).
   * - FL-4
     - --
     - An 800 um window over the SRAM stack, where the macros obstruct Metal1 to Metal4.
     - Holds: the deck reports no window on the filled top; the macros' own metal and the fill between them keep every window over 25%.
     - Run ``fill_density``; sign-off's ``drc`` of ``vsc_top_fill`` with density rules.
   * - FL-5
     - --
     - A fill shape that touches or comes near a pin or a supply strap, at the top also the Metal5 wires and TopMetal1 pads inside the tiles' outlines.
     - Holds: no fill within 0.5 um of a drawn or pin shape (3 um on the top metals).
     - Sign-off's ``drc`` and ``lvs``; the fill timing's shapes step fails on fill that touches a wire.
   * - FL-6
     - --
     - Activ or GatPoly fill over a tile or an SRAM.
     - Holds: no device fill within 1.1 um of an instance.
     - ``fill-check`` (no device fill over an instance); its ``-bad`` twin.
   * - FL-7
     - --
     - TopMetal2 fill between the block grid's straps over a tile.
     - Holds: every shape 3 um from the straps and from other fill.
     - Sign-off's ``drc`` of ``vsc_top_fill``.
   * - FL-8
     - medium
     - Fill beside a clock trunk: the clock patches were left out of the clock space, and the top's ``clk`` from the pin to the spine's root is marked as signal.
     - Fixed: patches are read, and ``clk`` and ``hclk`` are named to the stage.
     - Run ``fill_timing`` (the ``clk`` insertion delay grows 0.27 ns at the slow corner with grounded fill, and no slack goes negative).
   * - FL-9
     - medium
     - LVS of floating fill: Magic joins metal fill to metal, so a fill shape that touched a wire would be a short.
     - Holds: fill keeps its space; the LVS of both levels passes with the fill.
     - Sign-off's ``lvs`` of ``vsc_tile_fill`` and ``vsc_top_fill``.
   * - FL-10
     - medium
     - The top's DRC with density rules runs on one thread and took 30 min for the density deck alone on the unfilled top.
     - Measured: the density deck took 785 s with four threads on the filled top; the top's sign-off run time is in the Releases document.
     - Sign-off of ``vsc_top_fill``.
   * - FL-11
     - --
     - Determinism of the stream.
     - Holds: the tile's stream rebuilds byte for byte with one and with eight processes.
     - Run ``fill`` (`Fill <../runs/fill.rst>`__).
   * - FL-12
     - medium
     - Boxes fitted for each free region as a whole: a 20 um wire moved Metal5 fill 406 um away, against the plan.
     - Fixed: boxes are fitted within 50 um cells; the same wire now changes fill within 8.8 um.
     - Run ``fill_change``.
   * - FL-13
     - low
     - Fill near the die's edge against the chip's wires to the block's pins.
     - Fixed with FL-2: 2 um on metal, 3 um on the top metals.
     - ``fill-check``.
   * - FL-14
     - --
     - Fill between a tile's edge and the top's wires.
     - Holds: top fill keeps its space from the tile's outline and tile fill stays 2 um inside it.
     - Sign-off's ``drc`` of ``vsc_top_fill``.
   * - FL-15
     - low
     - The timing with fill grounds only each level's own fill, so the top's TopMetal2 fill over a tile never meets the tile's wires, and the stage had no way to keep fill off a named net.
     - Listed in the record of the timing with fill; the stage takes ``--wide-nets``.
     - Run ``fill_timing``.
   * - FL-16
     - --
     - The kit's maximum density rules.
     - Holds: the highest layer is Metal4 at 49.2% of the top, against 60%.
     - Run ``fill_density``.
   * - FL-17
     - low
     - The plan included a table file that did not exist; the stage's defaults differed from the plan's spaces; a duplicated comment.
     - Fixed.
     - --

Review of ECO 3
---------------

The plan of ECO 3 (:doc:`eco3`), its RTL patch, the connection list and stage, the routed
netlists of releases 1.3 and 1.5 and the sign-off configuration of release 1.5 were given to
a reviewer who had no part in them, with the defect report, the specification and the
interface. The reviewer traced the netlists with small scripts and timed the reset paths in
OpenSTA on the routed netlist of release 1.5, but ran no simulation, proof or sign-off. The
column mend (the ``done`` cycle is the only one in which a column is in the unit while it
reads idle), the scan front mend (a first gap out of range, skipped with ``ENABLE`` clear or
with ``G = 0``, a sweep of one fan, sweeps back to back, the first sweep after a reset), the
reset mend in the RTL (a stale acknowledge, a ``rst_n`` pulse shorter than an ``hclk``
period, a commit written in the core reset, both resets in either order, a tilt read across
``rst_n``), every load of ``ack_seen``, the new flops' clock, reset, scan enable and D, the
multiplexer's polarity, the first gap flop's hold path, the scan pins behind moved nets and the
extent of the change held.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - case
     - severity
     - failing case
     - answer
     - covered by
   * - E3-1
     - moderate
     - ``core_live`` is cleared at once by the core reset and reaches, through ``done`` and
       no synchronizer, the D pins of ``hclk`` flops that ``ahb_hresetn`` alone resets
       (``busy``, ``req``, ``COMMIT_DONE``, and ``tilt_data_read`` on the tilt side). If
       ``rst_n`` falls in the one ``hclk`` cycle in which ``done`` is 1, the fall reaches those
       pins 4.430 to 4.732 ns (commit) and 4.943 to 6.316 ns (tilt) after ``rst_n`` at the slow
       corner, so an edge within that window can let ``busy`` fall while ``req`` stays, set
       ``COMMIT_DONE`` while ``COMMIT_BUSY`` stays 1, or load part of ``TILT_DATA``, and any
       of those flops can go metastable.
     - Mended in release 1.6 (:doc:`eco4`). The ``busy`` flop of each crossing alone takes
       the gated end, in a single-flop synchronizer, and ``req`` falls on the acknowledge
       without the copy. ``COMMIT_DONE`` and ``TILT_DATA`` act on the fall of ``busy``.
     - ``make reset-paths-eco4`` finds no such path in the synthesized and routed top of
       release 1.6, and ``reset-paths-eco3-bad`` finds these 37 paths in both netlists of
       release 1.5. The RTL bench cannot show the fault.

Review of ECO 4
---------------

The patched RTL of ECO 4 (:doc:`eco4`), its connection list and stage, the routed netlists of
releases 1.5 and 1.6 and the synthesized copy were given to a reviewer who had no part in
them, with the interface. The reviewer walked each handshake's cases, traced the cones of
``busy``, ``req``, ``busy_last``, ``irq_status[2]``, ``tilt_data_read``, the status read
paths and ``ahb_irq`` in the routed netlist, timed the paths from the busy flops in OpenSTA on
the routed parasitics at the slow corner, and ran a randomized simulation of the crossing with
a model of the ``clk`` side and random ``rst_n`` pulses, on the RTL of releases 1.5 and 1.6.
Only the two busy flops take ``core_live`` or ``ending`` on a data pin, the new flops' clock,
reset and scan connections are right, normal completion, a commit written in the cycle
before, at and after the edge at which ``busy`` falls, a W1C of ``COMMIT_DONE`` around its set
and ``ahb_hresetn`` alone held. The busy flops had 6.62 ns (commit) and 6.78 ns (tilt) to
resolve before the slowest path that starts at them, to ``ahb_hrdata`` against its budget.
The review saw the stage before the mend of E4-1; the mend was checked with the reviewer's
simulation and the project's own checks, not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - case
     - severity
     - failing case
     - answer
     - covered by
   * - E4-1
     - minor
     - After a short ``rst_n`` pulse in a commit, ``req`` fell on the stale acknowledge and
       rose again one cycle later on an ``engaged_seen`` that the reset had cleared for a
       moment, while the ``clk`` side, out of reset, took the commit again on the old request.
       That take ended the access, and the ``clk`` side then took the set a third time, 3 to
       5 ns after ``COMMIT_BUSY`` fell.
     - Mended: ``req`` rises again only with ``live_seen``, the copy of the core reset seen
       high through two more flops.
     - ``make crossing-sim-eco4``, the project's bench of the crossing after the reviewer's
       method: no take after the end or stale end in 42 runs; ``crossing-sim-eco4-bad``, the
       mend taken out, fails 12 of them.
   * - E4-2
     - minor
     - A consequence of E4-1: a commit written in the first cycle after that fall could end on
       the third take's acknowledge a few ns before the ``clk`` side took its set.
     - Mended with E4-1.
     - As E4-1.
   * - E4-3
     - none
     - ``TILT_DATA`` loads one edge after ``TILT_BUSY`` falls, so a read in the first cycle
       after the fall returns the old entry.
     - The interface says so (Tilt table): every read that follows a read of ``TILT_BUSY`` = 0
       returns the new entry.
     - Not covered by a run.
   * - E4-4
     - minor
     - ``ahb_irq`` might glitch low for a moment at the edge after ``COMMIT_DONE`` is set, where
       ``busy_last`` falls at one input of ``spare_c10_a21oi_0`` and ``irq_status[2]`` rises at
       another; at the slow corner the rise arrives 0.14 ns first.
     - Open. It matters only to a receiver that samples ``ahb_irq`` without a clock; the fast
       corner was not timed.
     - Not covered.
