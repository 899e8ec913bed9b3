Protocol models
===============

The ordering rules of the dispatch and result link and of the sweep averager are
checked with two Murphi models before their RTL is written. Both are explicit-state
models checked with Rumur. Both step once per ``clk`` cycle, and the environment
(fans, walkers, store handshakes, ``rst_n``) makes every choice that it may make in
each cycle. Where :doc:`specification` is silent the models had to fix a rule, and
those rules, listed under Rules for the RTL, bind the RTL as much as the specification
does.

``make -C model/murphi`` generates each verifier, compiles it (``-O2 -mcx16``, four
threads) and runs it, with every output in ``build/murphi/`` (``BUILD=...`` moves it).
Variants are made by changing constants at the top of a model. The target passes only
when the good models find no error and every negative variant stops with its own
violation.

Dispatch and result link
------------------------

``model/murphi/dispatch_protocol.m`` contains the three frame slots with the frame
geometry, the column scheduler and arbiter, the dispatch stations, tile 0's latency
equalizer, each tile's frame register, busy time and pipeline, the result stations and
the input side of the averager (input station, merge register, ticket queue, credits
and write-back). Each new fan enters a free slot and either continues the sweep or
starts a new one. A gap holds zero to two words, each a whole segment to either tile or
a split pair. ``rst_n`` can be asserted in any cycle, and the functional reset then
moves east one station per cycle as in the RTL.

Two tiles are enough. The dispatch and result buses are fixed delay lines, so two
commands keep their order and spacing whatever the number of stations between them, and
every property concerns a pair of commands or one command and one slot. The model keeps
the binding pair, a tile whose equalizer holds commands and a far tile that takes them
at once. The margin between a fan's last write and the first read of it does not depend
on the number of tiles either (see Rules for the RTL).

============================  =====  ==========================================
size                          model  design
============================  =====  ==========================================
tiles                         2      4
equalizer delay of tile 0     2      6
tile pipeline ``Lt``          2      22
``T_SEG``                     2      4
round trip                    7      31
credits                       3      256
words in a gap                0..2   up to about 10^5
frame slots                   3      3
top reset hold                2      2 or more
============================  =====  ==========================================

The model checks these properties:

* No fan starts in a slot that an outstanding ticket or the gap being scanned reads, no
  segment reads a slot while a fan is written into it, and no segment reads a fan whose
  last beam writes are still on the beam write bus.
* Every segment meets, in its tile, the frame update of its own gap.
* Every result word meets the ticket of its own segment at the head of the ticket queue,
  and the second half of a split pair arrives in the cycle after the first.
* Two words never meet in a result station, and no segment reaches a busy tile.
* No result word arrives without a ticket, also across a reset, and the credits in use
  never exceed their number.
* From every state the scheduler can finish every pending gap, with the averager empty
  and a slot free for the next fan (a Rumur liveness property, which also rules out
  deadlock).

The column walk is left out (a gap is a list of words), as are the round robin among
walkers (any walker may go in any cycle), segment contents, the store (a write is
accepted in any later cycle) and the averager's old-word traffic, which the averager
model covers.

Sweep averager
--------------

``model/murphi/averager_pipeline.m`` contains the averager cycle by cycle: the round
trip as a delay line, the merge register, the ticket queue, the read request queue, the
old-word queue, the bypass, the park queue on one single-port memory with write
priority, the two-stage park read, the write queue and the credits. ``FRESH`` can change
at each sweep start, which the model allows only with the averager empty. The store
follows the rules of :doc:`interface` (reads in order, any acceptance and return delay,
reset with the block) and comes in four forms, chosen by ``STORE``:

=====  =========================================================  ========
store  form                                                       result
=====  =========================================================  ========
0      separate read and write paths, two reads in flight         passes
1      one command queue, a read accepted only with data room     passes
2      one command queue, one entry kept free for writes          passes
3      one command queue, reads may take every entry              deadlock
=====  =========================================================  ========

The command queues hold three entries and keep commands in order.

A word is identified by its store address, and the old word by the address it was read
from. Data values, byte masks and the blend arithmetic are left out.

============================  =====  ==========================================
size                          model  design
============================  =====  ==========================================
round trip                    3      31
credits, park queue           8      256
ticket queue                  8      32
read request queue            2      4
old-word queue                2      8
write queue                   2      2
addresses                     9      2^24
============================  =====  ==========================================

Store 3 deadlocks from seven credits up, because the words behind the blocked read,
the parked words and the blended words all hold credits at once, so the model uses
eight. It checks that no word is lost or duplicated and that writes reach the store in
dispatch order, that every word is blended with the old word
of its own address (and a fresh word with none), that every result word meets its own
ticket, that no queue overflows, that the credits in use equal the words held (tickets,
parked words, park reads, queued writes) and never go below zero, and that from every
state the averager can drain.

It leaves out ``rst_n`` (the dispatch model covers the input side), the latency
monitor, the store's latency limits (any delay is allowed), the ticket queue's own
depth (the round trip bounds it at 31) and addresses that repeat across sweeps (a new
sweep starts with the averager empty).

Results
-------

=======================================  =========  ======  ======================================
run                                      states     time    result
=======================================  =========  ======  ======================================
``dispatch_protocol``                    1,685,957  130 s   no error
``averager_pipeline`` (store 0)          152,730    16 s    no error
``averager_shared_store`` (store 2)      409,806    33 s    no error
``averager_read_data_room`` (store 1)    394,866    30 s    no error
``dispatch_release_by_gap``              2,047      0 s     slot written while read, 14 cycles
``dispatch_short_reset``                 7,881      0 s     word without ticket, 17 cycles
``averager_store_without_write_room``    494,748    38 s    deadlock, 25 cycles
``averager_no_read_room``                29         0 s     read request lost, 3 cycles
``averager_bypass_during_park_read``     20,338     1 s     writes out of order, 8 cycles
``averager_bypass_without_write_room``   13,362     0 s     write queue overflow, 11 cycles
=======================================  =========  ======  ======================================

The whole target takes about five minutes, of which a third is compilation. With four
threads the state counts of the failing runs and the counterexample found vary from run
to run.

Each negative variant turns off one rule below, or uses store 3, and shows why the rule
is needed:

* ``dispatch_release_by_gap`` frees the older fan of a gap as soon as that gap is
  finished and its own words are back. Fans A, B and C are full, gap A-B dispatches a
  word, and gap B-C has no words (``G = 0`` or no member column), so it finishes at once
  and frees B. The next fan then starts in B's slot while the word, which reads B as its
  newer fan, is still on its way to the tile.
* ``dispatch_short_reset`` holds the top in reset for one edge. A word that was in tile
  0's result register at the assertion reaches the averager's input station after the
  top has left reset.
* ``averager_store_without_write_room`` fills the store's command queue with two reads
  and a write. The read at its head waits for ``vs_rd_data_ready``, the old-word queue
  is full of old words whose parked words wait for write-queue room, and the write queue
  waits for the store.
* ``averager_no_read_room`` dispatches with a credit while the store does not take
  reads, and the third read finds the read request queue full.
* ``averager_bypass_during_park_read`` lets a word bypass while the last parked word is
  being read from the park memory, so the newer word is written first.
* ``averager_bypass_without_write_room`` blends a word at once with the write queue full.

Rules for the RTL
-----------------

Frame slots and gaps:

* The frame geometry frees slots in fan order. Only the oldest full fan is freed, once a
  newer fan has completed and, if that newer fan belongs to the same sweep, once the gap
  between them has been scanned and the averager has retired the last ticket of that
  gap. An empty gap retires no ticket, so its older fan waits behind every earlier gap.
* Gaps are scanned in fan order. A gap stays pending until the scheduler takes it, even
  when a newer fan completes in the meantime.
* The scheduler treats a gap as its sweep's first when the older fan has fan index 0 (a
  flag kept with the slot), not by comparing sweep numbers, which wrap after short
  sweeps.
* At a sweep's first gap the scheduler waits until the averager is empty before it
  loads the settings and sends the frame update. A gap without words sends no frame
  update.
* The top's dispatch station holds a gap's first segment no earlier than cycle
  ``c + 3``, with ``c`` the cycle in which the newer fan's last word was accepted. That
  word is written into tile ``t`` in cycle ``c + t + 3``, and a segment that the top's
  station holds in cycle ``d`` is presented to tile ``t`` in cycle ``d + 7 - t``, so the
  far tile binds and the margin is ``d - c - 3`` for any number of tiles. The model
  keeps one cycle of margin at the fastest gap start and fails with two cycles more of
  beam write latency.

Dispatch and results:

* A split pair takes two consecutive dispatch cycles, first half to tile ``t``, and
  nothing, not even a frame update, goes between them. The pair takes one ticket, one
  read and one credit, and the ticket is marked split.
* The arbiter dispatches only with a free credit and, unless the sweep is fresh, room
  in the read request queue.
* The averager knows a first half from the split mark of the ticket at the head of the
  ticket queue (the result bus carries no tag), holds it in the merge register and
  retires the ticket with the second half.
* A tile carries the slots and ``db`` that a segment latched through its window buffer
  and lanes, so a frame update presented in the meantime changes only later segments.
* The top's registers stay in reset for at least two ``clk`` edges, and tile ``t``'s
  registers for as many edges, starting ``t + 1`` edges after the top's. The two-flop
  synchronizer gives this even for a short ``rst_n`` pulse. A word that leaves a station
  before the station enters reset then meets a station still in reset further west.

Averager:

* A complete word bypasses only when no word is parked or being read from the park
  memories, its old word is already in the old-word queue (or the sweep is fresh), and
  the write queue has room. Otherwise it is parked.
* A store return that arrives in the same cycle as a result word is not seen by that
  word's bypass decision, and ``vs_rd_data_ready`` comes from the old-word queue's count
  at the start of the cycle.
* A park read is issued only when the park memories are not written in that cycle, the
  old word of the park queue's head is in the old-word queue (or the sweep is fresh),
  and the write queue has room for this read and every park read in flight. The old
  word leaves the old-word queue with the park read and travels with it. The read data
  is registered at the memory pins and blended into the write queue in the next cycle.
* A credit is taken at dispatch and returned when the store accepts the write, so it
  covers the ticket, the merge register, the park queue, the park read and the write
  queue.

Store:

* A store that keeps reads and writes in one in-order command queue accepts a read only
  while at least one entry stays free for a write (store 2), or only while it has room
  for the read's data (store 1). Either holds the rule of :doc:`interface` at the sizes
  checked, and with neither (store 3) the block deadlocks.

Testbench cases
---------------

============================  ===================================================================
case                          what it shows
============================  ===================================================================
``empty_gap_release``         Gap A-B has words in flight and gap B-C has none (``G = 0``). Slot B
                              takes no fan until the last word of gap A-B is back.
``short_reset_in_flight``     ``rst_n`` low for under one cycle with a word in tile 0's result
                              register. No word reaches the averager after the reset.
``pending_gap_overtaken``     Fans A and B wait for the averager to empty at a sweep's first gap
                              while fan C completes. Gap A-B is still scanned before B-C.
``first_segment_after_fan``   A gap's first segment to tile 3 as early as the scheduler can send
                              it after the newer fan's last word, voxels against the model.
``split_at_every_boundary``   Split pairs back to back at all three sector boundaries with frame
                              updates between gaps, no word out of order.
``read_request_stall``        ``vs_rd_ready`` low for 100 cycles in a sweep that is not fresh.
                              Dispatch stops with the read request queue full, and no word is
                              lost.
``bypass_after_park``         A word parks because its old word is late, and the next word's old
                              word is back when it arrives. The writes leave in dispatch order.
``write_stall_bypass``        ``vs_wr_ready`` low with the write queue full while old words are
                              back. Words park instead of bypassing.
``shared_store_queue``        A store model with one in-order command queue that keeps one entry
                              for writes, under long read-data stalls. The block drains.
``shared_store_deadlock``     The same store without the kept entry hangs. Run with a time-out and
                              expected to fail, as a check of the store model.
============================  ===================================================================
