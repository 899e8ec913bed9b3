Volume scan converter specification
====================================

The volume scan converter (``vsc_top``) resamples the detected fans of a wobbled 3D
ultrasound probe into a Cartesian volume that lives in an external volume store. It is
built in IHP SG13G2 at 150 MHz as one top level around four copies of one hardened tile
(``vsc_tile``). This document is the plan of record: function and arithmetic, the
round trip, memories, clocks, floorplan and the budgets derived from them. Ports and
registers are in :doc:`interface`, the tile buses in :doc:`bus_plan`, and the review
findings in :doc:`design_review`.

Probe and volume geometry
-------------------------

The probe is a linear array of 60 beams that a motor rocks about an axis parallel to
the array. Each fan is one plane containing the motor axis. Within a fan, beam ``g``
(0 to 59) lies at lateral position ``g`` in beam pitches, and each beam holds 256
detected 8-bit samples along range. A sweep is a run of up to 256 fans taken with the
motor turning one way. The motor angle ``theta`` is a signed 16-bit number in which
65,536 units make a full turn.

The volume is ``NX`` by ``NY`` by ``NZ`` voxels. Its x axis is parallel to the motor
axis, so a column of voxels along x lies at one elevation angle and falls between two
fans. A volume word holds eight voxels along x, voxel ``i`` in byte ``i mod 8`` of word
``i / 8``. A column has ``W = ceil(NX / 8)`` words, and word ``w`` of column ``(j, k)``
is at store address ``VOL_BASE + (k * NY + j) * W + w``.

Three mappings take a voxel to fan coordinates. All arithmetic below is exact integer
arithmetic, and the reference model (``model/``) follows it bit for bit. ``>>>`` is an
arithmetic shift right (floor).

Beam coordinate (along x)
~~~~~~~~~~~~~~~~~~~~~~~~~

``b(i) = B0 + i * DB`` in Q7.10, with ``B0`` a signed 18-bit register and ``DB`` an
unsigned 10-bit register from 1 to 256, so a voxel step is at most a quarter of a beam
pitch. Voxel ``i`` lies in the fan when ``0 <= b(i) < 59 * 1024``. Its beam is
``gb = b >> 10`` (0 to 58) and its beam fraction ``bf = (b >> 2) & 255``.

Range and elevation (per column)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column position relative to the motor axis, in voxel units with six fraction bits,
is ``yv = 64 * j - YC`` and ``zv = 64 * k + ZOFF`` (``YC`` and ``ZOFF`` unsigned 16-bit
registers, ``ZOFF`` at least 1). A CORDIC in vectoring mode gives the column's angle and
its scaled distance from the axis:

::

    x = zv ; y = yv ; z = 0                       (x, y signed 24-bit; z signed 18-bit)
    for n in 0 .. 15:
        if y >= 0: x, y, z = x + (y >>> n), y - (x >>> n), z + ATAN[n]
        else:      x, y, z = x - (y >>> n), y + (x >>> n), z - ATAN[n]
    theta_col = z ; rho = x

    ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

``ATAN[n]`` is ``round(atan(2^-n) * 65536 / (2 * pi))``. ``rho`` carries the CORDIC gain
of about 1.6468, which the range scale register absorbs. The range coordinate, in Q8.8
samples, is ``r = ((rho * SC) >>> 10) - RO``, with ``SC`` an unsigned 16-bit register in
Q4.12 (samples per voxel divided by the gain) and ``RO`` a signed 18-bit register in
Q9.8 (the distance from the motor axis to the array face, in samples). A column lies in
the fan when ``0 <= r < 255 * 256``; other columns have no segments. ``ri = r >> 8`` and
``rf = r & 255``.

Frame fraction (per column)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gap is scanned between two fans of one sweep, the older fan A at frame angle
``thA`` and the newer fan B at ``thB`` (frame angles are defined under Frame geometry).
With ``G = |thB - thA|`` (a gap with ``G = 0`` is skipped) and
``INVG = floor(2^24 / G)``, a column's frame fraction is

::

    d = theta_col - thA   if thB > thA   else   thA - theta_col
    f = clamp((d * INVG) >>> 16, 0, 255)

Gap membership
~~~~~~~~~~~~~~

A gap holds the columns whose angle lies in ``[th_lo, th_hi)``, where ``th_lo`` and
``th_hi`` are the smaller and larger of ``thA`` and ``thB``, so the gaps of one sweep
cover its angle range once. Membership is decided from the boundary planes rather than
from ``theta_col``. A CORDIC in rotation mode gives each boundary's direction:

::

    x = 19898 ; y = 0 ; z = th                    (x, y signed 18-bit; z signed 18-bit)
    for n in 0 .. 15:
        if z >= 0: x, y, z = x - (y >>> n), y + (x >>> n), z - ATAN[n]
        else:      x, y, z = x + (y >>> n), y - (x >>> n), z + ATAN[n]
    C = x ; S = y

    c(j, k) = yv * C - zv * S                     (signed 48-bit)

Column ``(j, k)`` is in the gap when ``c_lo(j, k) >= 0`` and ``c_hi(j, k) < 0``, with
``(C, S)`` of ``th_lo`` and ``th_hi`` respectively.

Tilt corrections can make frame angles within a sweep step backwards, so a gap is cut
to the angles that the sweep has not covered yet. The scan front ``F`` of a sweep
starts at the frame angle of its first fan. A gap whose newer fan lies beyond ``F`` in
the sweep's direction (greater for direction 0, smaller for direction 1) covers
``[F, thB)`` for direction 0 or ``[thB, F)`` for direction 1 as ``[th_lo, th_hi)``, and
``F`` moves to ``thB``; any other gap is skipped and ``F`` stays. In a sweep whose
angles move one way, ``F`` equals ``thA``. ``f`` is still measured from ``thA`` towards
``thB``, so it can leave 0 to 255 and is clamped. For fixed ``k``, ``c`` grows with
``j`` (``C > 0`` for frame angles within 90 degrees), so each row's members form one
interval ``[j_lo(k), j_hi(k))`` clipped to ``[0, NY)``. How the hardware finds the
interval is its own choice; the result must equal this definition. ``theta_col`` of a
member column can fall just outside the gap through rounding, which the clamp of ``f``
absorbs. A gap with either frame angle outside plus or minus 80 degrees (beyond
14,563 units in magnitude) is skipped, so the walk always ends, but it still moves
``F`` to ``thB`` when ``thB`` lies beyond ``F``. Store addresses wrap modulo 2^24.

Interpolation
~~~~~~~~~~~~~

A voxel needs eight samples: beams ``gb`` and ``gb + 1`` at ranges ``ri`` and ``ri + 1``
in fans A and B. With ``lerp(a, b, t) = (a * (256 - t) + b * t + 128) >> 8``, seven
blends give the voxel:

::

    for X in A, B and q in 0, 1:
        R[X][q] = lerp(S[X][gb + q][ri], S[X][gb + q][ri + 1], rf)      range
    for X in A, B:
        M[X]    = lerp(R[X][0], R[X][1], bf)                            beam
    V           = lerp(M[A], M[B], f)                                   frame

Averaging
~~~~~~~~~

The new word is blended with the word that the previous sweep left at the same store
address. For every byte whose mask bit is set,
``out = (W * new + (256 - W) * old + 128) >> 8`` with the 9-bit weight ``W``
(0 to 256) of ``BLEND_W``. Bytes whose mask bit is clear are not written. The first
sweep after a commit with ``CTRL.FRESH`` set is written without reading the store, as
if ``W`` were 256.

ECO 1 (release 1.1, applied to release 1.0) makes the blend motion-adaptive. For every
byte whose mask bit is set, a byte whose new and old samples differ by more than the
8-bit threshold ``T`` of ``BLEND_T`` (``|new - old| > T``) is written as the new sample,
and every other byte is blended with ``W`` as above. At the reset value of 255 no byte
differs by more, so the block behaves exactly as release 1.0. A fresh sweep is written
as before. ``T`` is committed with the other settings and applies from the next sweep.
Ports, the round trip and the rate do not change.

Data flow
---------

Fans enter on the ``beam_`` port as 64-bit words of eight samples, beam 0 word 0 first
and beam 59 word 31 last (1,920 words a fan). The beam distributor writes each word into
the tiles that keep its beam. Tile ``t`` keeps beams ``15t`` to ``15t + 15`` (tile 3
keeps 45 to 59), so beams 15, 30 and 45 are written into two tiles. Each tile stores
three fans (frame slots 0 to 2): one being written and two being read.

When a fan completes, the gap between it and the previous fan of the same sweep can be
scanned. The column scheduler walks the gap's columns. For every member column it
computes ``theta_col``, ``r`` and ``f``, and each of four walkers, one per tile sector,
cuts the column's words in its sector into segments and hands them to the dispatch
arbiter. A segment is the part of one word that lies in one sector, so it holds 1 to 8
voxels. Sector ``t`` holds the voxels with ``min(3, gb / 15) = t`` (integer division).
A word that straddles a sector boundary becomes a split pair: two segments that the
arbiter dispatches to tiles ``t`` and ``t + 1`` in consecutive cycles.

Each dispatched segment travels east on the segment dispatch bus, waits in its tile's
latency equalizer, is interpolated by the tile's lanes, and comes back west on the
voxel result bus as one 64-bit word with a byte mask. The sweep averager takes the
words in dispatch order, merges split pairs, reads the previous sweep's word from the
store, blends and writes the result back.

Units at the top
----------------

Beam distributor
~~~~~~~~~~~~~~~~

Counts beam and word of the current fan and drives each accepted word onto the beam
write bus with its global beam, word, frame slot and tile mask (bit ``t`` set when
``15t <= beam <= 15t + 15``). ``beam_first`` restarts the count at beam 0 word 0. A fan
ends with the count at beam 59 word 31; a ``beam_last`` elsewhere, or a missing
``beam_last`` there, counts a bad fan (``FAN_ERR``), and the fan still ends by count.
A ``beam_first`` in the middle of a fan also counts a bad fan and restarts the fan in
the same slot, with the motor sample latched when the restarting word is presented.
The restarted fan replaces the aborted one: it takes its fan index, and its direction
is compared with the fan before it. A word without ``beam_first`` at the start of a fan
counts a bad fan and starts the fan all the same, with the motor sample of its
acceptance. A fan counts once in ``FAN_ERRORS``, when it ends or a ``beam_first``
restarts it, however many of these faults it has.
``beam_ready`` is low while the next fan's first word would need a frame slot that is
not free, and while the core is in reset.

Frame geometry
~~~~~~~~~~~~~~

Keeps the last ``motor_angle`` and ``motor_dir`` presented with ``motor_valid``. In the
first cycle in which ``beam_valid`` and ``beam_first`` are both high, whatever
``beam_ready`` is, it latches the angle and direction for that fan (the motor sample of
that cycle if ``motor_valid`` is high, else the last one kept), and keeps them until the
fan's first word is accepted. A fan whose direction differs from the previous fan's
starts a new sweep with fan index 0; otherwise the index counts up, saturating at 255.
The first fan after reset starts a sweep. The frame angle is the latched motor angle
plus the signed low half of ``tilt[dir][index]``, from ``u_tilt_fwd`` (direction 0) or
``u_tilt_rev`` (direction 1), in 16-bit wrapping arithmetic. Bits 31 to 16 of a tilt
entry are stored and read back over AHB-Lite but not used.

It tracks the three slots (free, filling, full) with each full slot's frame angle and
sweep number. When a fan completes after a full fan of the same sweep, the gap between
them becomes pending; gaps are scanned in fan order, and a gap stays pending until the
scheduler takes it. Slots are freed in fan order: the oldest full fan is freed once a
newer fan has completed and, if that fan is of the same sweep, once the gap between
them has been scanned and its last word has returned. A gap without words therefore
waits behind the words of the gap before it. A gap is a sweep's first when its older
fan has fan index 0. A fan counts as complete, and its gap as ready, two cycles
after the top's beam-write station held its last word, so that every tile has written
it before the gap's first segment reads it. The tilt tables hold no defined contents
after power-up or reset; software writes them before the first fan.

A sweep has ended when the first fan of the next sweep has completed and every gap of
the old sweep has retired; ``SWEEP_COUNT`` then counts up, also for a sweep of one fan.

Column scheduler
~~~~~~~~~~~~~~~~

At a sweep's first gap it waits until the averager is empty (every write of the old
sweep accepted by the store), then loads the committed settings (geometry, ``BLEND_W``,
``FRESH``, ``ENABLE``) and computes the sector table: for each sector the first and last
voxel ``i`` that lies in it. With ``ENABLE`` clear, ready gaps are retired without
scanning.

For each gap it sends a frame update command (slots of A and B, ``DB``) to all tiles,
computes ``(C, S)`` of both boundaries and ``INVG``, and then walks rows ``k = 0`` to
``NZ - 1`` and the member columns of each row in increasing ``j``. Walker ``t`` takes
the words ``w = i_first[t] / 8`` to ``i_last[t] / 8`` of the column, with
``v0 = i_first[t] mod 8`` in the first word (else 0), the last voxel
``i_last[t] mod 8`` in the last word (else 7), and ``b0 = B0 + (8w + v0) * DB``. A
word that is the last of sector ``t`` and the first of sector ``t + 1`` is dispatched
as a split pair by walker ``t``, and walker ``t + 1`` starts at its next word.

The arbiter dispatches at most one segment a cycle, round robin over the walkers, to a
tile that is free: a tile is busy for ``T_SEG`` cycles after each segment dispatched to
it, with ``T_SEG = max(ceil(8 / LANES), 4)``. A split pair goes only when both of its
tiles are free in their cycles. A segment goes only when the averager can take it
(``avg_credit_ok``: two free credits, two free ticket entries and two free read request
entries, so that a registered flag covers two dispatches, and an empty park queue).
Holding dispatch while words are parked lets the park queue drain after a store stall
instead of staying in the slower park mode. A row without member columns costs at most
two cycles, and a column's CORDIC work overlaps the previous column's dispatching.

Sweep averager
~~~~~~~~~~~~~~

Each dispatch (or split pair) pushes a ticket with the word's store address, the
dispatch cycle, the tile and a split flag into the ticket queue (36 entries, registers),
and, unless the sweep is fresh, a read of that address into the read request queue (4
entries), which drives ``vs_rd_``. Returned words enter the old-word queue (16
entries); ``vs_rd_data_ready`` is high while it has room and the core is out of reset.
A ticket is pushed in the cycle before its segment is held by the dispatch station and
popped when its word (the first half of a split pair) is held by the input station.

A result word arrives exactly 31 cycles after its dispatch (the round trip). The first
half of a split pair waits one cycle in the merge register and is ORed with the second.
A complete word then meets its ticket. If no word is parked or being read from the park
memories, the write path has room and the old-word queue already holds its old word (or
the sweep is fresh, when no old word is needed and ``W`` counts as 256), the word is
blended at once (the register bypass). A store return in the same cycle is not seen by
that decision.
Otherwise it is parked: its data is written into ``u_park_data`` and its address and
mask into ``u_park_addr`` at the park queue's tail. The park queue drains in order
whenever its head's old word is there (or the sweep is fresh) and the write queue has
room for it and for every park read in flight; a park read takes its old word from the
old-word queue when it is issued; a park write (a result cannot wait) takes the cycle
from a park read. Blended
words go to the write queue (2 entries), which drives ``vs_wr_``.

A credit is one of 256 places: a ticket in flight, a parked word, a blended word not yet
accepted by the store. The scheduler dispatches only with a free credit, so a result
word always finds room and the result bus needs no back-pressure.

The latency monitor keeps, for each tile, the least and greatest count from dispatch to
arrival, which the fixed round trip makes 31 for every tile. Both halves of a split pair
count, each against its own dispatch cycle and tile (the second half's are one more).

Register file
~~~~~~~~~~~~~

The AHB-Lite slave in the ``hclk`` domain. Settings are written into staging registers
and moved to the ``clk`` domain as one set by a commit; tilt-table accesses go the same
way. Status and counters come back as periodic snapshots. :doc:`interface` gives the map
and the crossing rules.

ECO 2 (release 1.3, applied to the top of release 1.2 in metal alone) adds the
commit-done interrupt: ``IRQ_STATUS.COMMIT_DONE`` and ``IRQ_ENABLE.COMMIT_DONE`` in bit 2,
set at the ``hclk`` edge at which ``COMMIT_BUSY`` falls and reset by ``ahb_hresetn``
alone, with ``ahb_irq`` the OR over bits 0 to 2 (:doc:`interface`, section Commit-done
interrupt). In the ``hclk`` domain of ``u_regfile`` this is two registers, the next
states of both, the interrupt's OR and bit 2 of the read data; it is mapped onto spare
cells of release 1.2 (:doc:`eco2`).

ECO 3 (release 1.5, applied to the top of release 1.3 in metal alone) adds no function. It
makes the column unit, the scan front and the commit and tilt handshakes meet this
specification and the interface where releases 1.0 to 1.4 did not (:doc:`eco3`).

ECO 4 (release 1.6, applied to the top of release 1.5 in metal alone) adds no function. In
each handshake the ``busy`` flop alone takes the end of an access, which the core reset can
cut at any time, and every other flop that acts on the end takes ``busy`` (:doc:`eco4`).

Units in the tile
-----------------

Stations and index chain
~~~~~~~~~~~~~~~~~~~~~~~~

Each bus has one register stage per tile. The beam write and segment dispatch stations
take the west inputs and drive the east outputs; the result station takes the OR of
the east input and the tile's own result word and drives the west outputs (words never
meet, see Round trip). The tile's result register holds zero data and zero mask in
every cycle in which it holds no word, so the OR passes other tiles' words unchanged. ``east_ctl_index = west_ctl_index + 1``; the top ties tile 0's
input to 0. The functional reset ``ctl_rst_n`` passes one station per tile.

Latency equalizer
~~~~~~~~~~~~~~~~~

Delays every command from the dispatch station by ``E = 2 * (3 - index)`` cycles,
segments and frame updates alike and in order.

Beam store
~~~~~~~~~~

A beam write whose mask bit ``index`` is set is written in the cycle after its station
holds it into ``u_beam_s{slot}_{even,odd}`` (parity of the local beam
``lb = beam - 15 * index``) at address ``{lb >> 1, word}``.

Read window and neighbor select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A segment needs at most four beams, ``gb(v0)`` to ``gb(v0) + 3``, because its voxels
span at most 1.75 beam pitches. It needs range samples ``ri`` and ``ri + 1`` of each,
which lie in word ``m = ri >> 3`` and also in word ``m + 1`` when ``ri mod 8 = 7``. Each
of the four SRAMs of slots A and B therefore reads its two beams of the window (even or
odd) in words ``m`` and ``m + 1``: ``R = 4`` reads in four cycles, the same for every
segment. Reads of beams beyond the tile's sixteen (local beams 16 and 17) and of word 32
wrap the address and their data is never used. The read data goes straight into a
register at the SRAM pins; the neighbor
select then picks the two samples of each beam into the window buffer (two buffers, so
the next segment's reads overlap this segment's lanes).

Lanes and result packer
~~~~~~~~~~~~~~~~~~~~~~~

Lane ``l`` takes voxels ``v0 + l``, ``v0 + l + LANES`` and so on, one a cycle, with
``b`` stepped by ``LANES * DB`` from ``b0 + l * DB``. It picks its eight samples from the
window by ``gb - gb(v0)`` and computes the seven blends in a pipeline. The packer puts
voxel ``v`` into byte ``v`` and sets mask bit ``v``.

Round trip
----------

The round trip is counted from the cycle in which the top's dispatch station holds a
segment (cycle 0) to the cycle in which the averager's input station holds its word.

===========================================  ==================
step                                         cycles
===========================================  ==================
dispatch stations of tiles 0 to t            t + 1
latency equalizer of tile t                  2 (3 - t)
tile pipeline, equalizer output to result    Lt = 22
result stations of tiles t to 0              t + 1
averager input station                       1
total                                        9 + Lt = 31
===========================================  ==================

Every tile gives 31, within the 32-cycle limit. A tile's pipeline is fixed: ``Lt``
counts from the cycle in which the equalizer presents the command to the cycle in which
the tile's own result register holds the word, and the result station follows. Tile
``t``'s word passes tile ``t - 1``'s result station one cycle after that station could
hold a word of tile ``t - 1`` dispatched one cycle later, so two words meet in a
station only if two segments were dispatched in one cycle, which the arbiter never
does.

Throughput
----------

Each tile finishes one segment every ``T_SEG = 4`` cycles (at ``LANES = 2``), so a
tile delivers at most two voxels a cycle and four tiles take one segment a cycle. With
``NX = 368`` and ``DB = 164`` a row has 46 words and three split words, and the walkers
give tiles 0 to 3 12, 13, 13 and 11 segments, so a row takes at least 52 cycles, 7.1
voxels a cycle. The goal is at least ``2 * LANES`` voxels a cycle over a sweep, and at
least 3.34 for 50-million-voxel volumes at ten sweeps a second at 150 MHz. It holds for
volumes that span all four sectors; a volume over fewer beams leaves tiles idle (at
``DB = 82`` only tiles 0 and 1 work, 3.8 voxels a cycle). The rate figures assume a
store that accepts a read and a write in every cycle.

The averager's sizes follow from the store latency that the block is specified
against: a read is accepted within 4 cycles and returns its word 16 to 26 cycles after
acceptance. A read is issued at dispatch, so its word is back 16 to 30 cycles after
dispatch, before its result at 31, and every word takes the bypass. The old-word queue
of 16 covers the 15 cycles by which an old word can lead at one word a cycle. A store
that answers later, or stalls, sends words to the park queue; dispatch then stops until
the park queue is empty, so the block never loses a word. A stall costs far more than
its own length, because the write queue fills, every word in flight parks and dispatch
stops until the park queue has drained. With ``NX = 368`` and every other transfer
accepted at once, one cycle of ``vs_wr_ready`` low with a write waiting in every 400
cycles costs about 40 to 46 cycles of dispatch each and lowers the rate by about a tenth
(from 6.73 to about 6.0 voxels a cycle on 48 by 6 columns). The park queue holds the 36 words that can be in flight when it starts to
fill, with room to spare.

Memories
--------

============================  ================================  =====  ======================
instance                      macro                             count  use
============================  ================================  =====  ======================
tile ``u_beam_s{0,1,2}_*``    RM_IHPSG13_1P_256x64_c2_bm_bist   24     beam samples
top ``u_tilt_fwd``, ``_rev``  RM_IHPSG13_1P_256x32_c2_bm_bist   2      tilt correction
top ``u_park_data``           RM_IHPSG13_1P_256x64_c2_bm_bist   1      parked words
top ``u_park_addr``           RM_IHPSG13_1P_256x32_c2_bm_bist   1      address and mask
============================  ================================  =====  ======================

Every SRAM sits behind a wrapper (``vsc_sram_256x64``, ``vsc_sram_256x32``) that ties
``A_DLY`` to 1, the bit mask high and the BIST pins off. Read data is registered at the
pins with no logic between, and every address, data and enable pin is driven from a
register (the read enable through one inverter of the write enable).

Clocks and reset
----------------

``clk`` (150 MHz) clocks every register and SRAM except the AHB-Lite side of the
register file, which runs on ``hclk`` (60 MHz, asynchronous). Each crossing is a
four-phase handshake whose request and acknowledge pass a two-flop synchronizer
(``vsc_sync``). ``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer; ``ahb_hresetn`` is released synchronously to ``hclk`` by the system and is
used directly. In ``scan_mode`` the synchronized reset is replaced by ``rst_n`` itself,
and each tile takes its reset from the ``scan_rst_n`` feedthrough.

Clock gates (``vsc_clock_gate``, the kit's gate with a test enable driven by
``scan_en``) stop the tile's lanes and window buffers and the top's CORDIC and park
pipeline while they are idle.

Sizing parameter
----------------

``LANES`` in ``vsc_pkg`` sets the lanes per tile, 1 to 3, and is 2. The trial netlists
have 11,935 cells in a tile (2,536 flops) and 29,180 at the top, 76,900 in all, against
estimates of 24,000 a tile, 20,000 at the top and 116,000 in all. A third lane would
bring the tile nearer its estimate, but ``T_SEG`` stays at 4 because every segment makes
four reads per SRAM, so the rate would not change and the lane would serve no function.
One lane cannot meet the round trip (``T_SEG`` of 8 needs ``Lt`` of about 26), and the
tile's RTL stops at elaboration for it. The top is larger than its estimate because of
the averager's register queues (the ticket queue alone is about 4,900 cells) and the
column scheduler's geometry datapath.

Clock budget
------------

``clk`` enters at the southwest corner and runs east along a clock strip below the
tiles to each tile's ``clk`` pin. The budget holds for the whole die at every corner:

================================================================  ========
figure                                                            limit
================================================================  ========
insertion, ``clk`` pin to any flop or SRAM, both levels           5.1 ns
mean arrival of the five sites (top region, four tiles)           0.2 ns window
registers within one site, from that site's mean                  0.15 ns
SRAM clock ahead of its read-data registers                       0 to 0.3 ns
skew between any two flops or SRAMs, both levels                  0.8 ns
================================================================  ========

The first three rows add up to 0.8 ns between any two sinks. The tile's port budgets
(:doc:`budgets`) assume that the flop at the other end of a tile-to-tile path is clocked
up to 0.5 ns early or late, plus 5% of the clock path that the two sites do not share.

Power
-----

The static drop limit of 3% per rail is shared out: 2.0% inside a tile and 1.0% in the
top's grid. Tiles have their grid on Metal5 and TopMetal1 with supply pins on
TopMetal1; the top's TopMetal2 straps run the length of the die, are fed at both ends
and join each tile's pins.

Scan
----

Full scan in both domains with the kit's scan flop. Four chains run through the four
tiles in series (``scan_in[3:0]`` into tile 0) and return westward through each tile's
feedthrough to ``scan_out[3:0]``, with a lockup latch at each tile's chain outputs.
``scan_in[7:4]`` and ``scan_out[7:4]`` carry the top's own chains, three on ``clk``
(chains 4 to 6) and chain 7 for the ``hclk`` registers alone, each ending in a lockup
latch and gated by ``scan_mode`` at its pin like ``scan_out[3:0]``; no chain mixes the two
clocks, and none ends on a synchronizer's first stage.

Floorplan
---------

The outline is a rectangle about three times as long as tall, with the top region at
the west end and the four tiles in a row eastward. :doc:`floorplan` derives the sizes.


RTL freeze
----------

The RTL is frozen at commit ``39c1eed`` (averager queues), the last change under
``rtl/``. The first full pass through layout and sign-off at both levels called for no
change to it: every miss it found lies in the layout or the constraints. From the freeze
on, an RTL change needs a reason from a report, a review finding or a failing test, and
the commit that makes it names that reason.

One change followed the freeze. The tile's second floorplan puts the choice between slots
in the southern part and each slot's neighbor select in its own channel, so that a channel
sends out 32 selected bits rather than its 128 read bits. Synthesis had merged the two
choices into one multiplexer that takes bytes of two slots at once, so the bytes that the
neighbor select picks (``neighbor`` in ``vsc_read_window``) now carry a ``keep`` attribute.
The logic and its timing in cycles are unchanged: the equivalence check proves the tile's
netlist equal to the RTL with the attribute, and the testbench runs unchanged. Placed without
it, the tile's channels sent 347 nets across one corridor stretch (runs/tile_floorplan.rst).

Coverage of lines and branches is measured
in CI on every landing by the sign-off command's coverage check, at 90% or more each, and
no line or branch is excluded.
