Interface
=========

This is what is seen at the ports and registers of ``vsc_top``. Every channel named
valid/ready transfers a word in each cycle in which both are high at the rising edge of
its clock. A valid, once raised, stays high with its data unchanged until the transfer.

Ports
-----

=====================  ====  =====  =====================================================
port                   dir   clock  function
=====================  ====  =====  =====================================================
``clk``                in           core clock, 150 MHz
``rst_n``              in           core reset, active low, asynchronous assertion
``hclk``               in           AHB-Lite clock, 60 MHz, asynchronous to ``clk``
``ahb_hresetn``        in    hclk   AHB-Lite reset, active low, released synchronously
``beam_data[63:0]``    in    clk    eight samples, sample ``8w + s`` in bits ``8s+7:8s``
``beam_valid``         in    clk    word valid
``beam_ready``         out   clk    word accepted when valid is high
``beam_first``         in    clk    first word of a fan (beam 0, word 0)
``beam_last``          in    clk    last word of a fan (beam 59, word 31)
``motor_angle[15:0]``  in    clk    signed motor angle, 65,536 units a turn
``motor_dir``          in    clk    0 while the angle rises, 1 while it falls
``motor_valid``        in    clk    angle and direction valid this cycle
``vs_rd_addr[23:0]``   out   clk    store read request: word address
``vs_rd_valid``        out   clk    read request valid
``vs_rd_ready``        in    clk    read request accepted
``vs_rd_data[63:0]``   in    clk    read data
``vs_rd_data_valid``   in    clk    read data valid
``vs_rd_data_ready``   out   clk    read data accepted
``vs_wr_addr[23:0]``   out   clk    store write: word address
``vs_wr_data[63:0]``   out   clk    write data
``vs_wr_mask[7:0]``    out   clk    byte mask, bit ``n`` enables bits ``8n+7:8n``
``vs_wr_valid``        out   clk    write valid
``vs_wr_ready``        in    clk    write accepted
``ahb_hsel``           in    hclk   AHB-Lite slave select
``ahb_haddr[15:0]``    in    hclk   byte address
``ahb_htrans[1:0]``    in    hclk   transfer type
``ahb_hwrite``         in    hclk   write
``ahb_hsize[2:0]``     in    hclk   transfer size
``ahb_hwdata[31:0]``   in    hclk   write data
``ahb_hready``         in    hclk   previous transfer complete on the bus
``ahb_hreadyout``      out   hclk   this slave's transfer complete
``ahb_hrdata[31:0]``   out   hclk   read data
``ahb_hresp``          out   hclk   1 for ERROR
``ahb_irq``            out   hclk   interrupt, active high, level
``scan_en``            in           scan shift enable, 0 in functional mode
``scan_mode``          in           scan test mode, 0 in functional mode
``scan_in[7:0]``       in           scan chain inputs
``scan_out[7:0]``      out          scan chain outputs
=====================  ====  =====  =====================================================

Beam input
----------

A fan is 1,920 words, beam 0 word 0 to beam 59 word 31, beam-major. ``beam_ready`` is
low while the core is in reset, and before a fan's first word while no frame slot is
free; within a fan it stays high. The motor angle and direction of a fan are those of
the first cycle in which ``beam_valid`` and ``beam_first`` are both high, whether or not
the word is accepted in that cycle (the last ``motor_valid`` sample if ``motor_valid``
is low then). A fan that is held back therefore keeps the angle at which it was
presented. ``beam_first`` restarts the word count. A ``beam_last`` that does not fall on
beam 59 word 31, or its absence there, a ``beam_first`` in the middle of a fan, or a
fan's first word without ``beam_first``, each count a bad fan; the fan still ends by
count, and a fan without ``beam_first`` takes the motor sample of its first word's
acceptance. A fan counts once in ``FAN_ERRORS``, when it ends or a ``beam_first``
restarts it, however many of these faults it has (specification, section Beam
distributor).

Volume store
------------

The block issues at most one read and one write a cycle and relies on these rules of
the store:

* Read data returns in request order.
* A read accepted after a write to the same address was accepted returns the written
  data. Within one sweep no address is read or written twice, and the block issues no
  read of a new sweep until every write of the old sweep has been accepted.
* The store accepts writes without waiting for read data to be taken. The block lowers
  ``vs_rd_data_ready`` when its old-word queue is full and raises it again only after
  its writes are accepted, so a store that queues reads and writes in one in-order
  command queue must either keep at least one entry that a read cannot take or accept
  a read only when it has room for that read's data.
* The store's controller is reset by ``rst_n`` together with the block, so no read
  issued before a reset returns after it.

The block is sized for a read accepted within 4 cycles and answered 16 to 26 cycles
after acceptance; a slower store lowers the rate but loses no word. The rate figures
assume a store that accepts a read and a write in every cycle. Write data is
``vs_wr_data`` under ``vs_wr_mask``; masked-off bytes keep their old value.

Resets
------

============================  =================================================================
event                         effect
============================  =================================================================
``rst_n`` low                 Every ``clk`` register, the tiles and the settings copied by
                              commits return to reset. Frames, tickets, parked words and
                              queued reads and writes are dropped. ``beam_ready``,
                              ``vs_rd_valid``, ``vs_wr_valid`` and ``vs_rd_data_ready``
                              are low from the first ``clk`` edge of the assertion until
                              three ``clk`` edges after release. The register file keeps
                              its staging registers, and AHB-Lite transfers complete as
                              usual: status reads return the last snapshot with
                              ``CORE_RESET`` set, and a commit or tilt access waits
                              (``COMMIT_BUSY``, ``TILT_BUSY``) until the core is out of
                              reset and then completes. The ``clk`` domain can take such
                              an access twice, with the same held data, after a pulse of
                              ``rst_n`` shorter than two ``hclk`` cycles. Settings must be
                              committed again after a core reset.
``ahb_hresetn`` low           The AHB-Lite side returns to reset: staging registers,
                              interrupt status and enable, and the request side of the
                              handshakes. The ``clk`` domain keeps running with the
                              settings that it has. A commit in progress completes in the
                              ``clk`` domain with the data that was held when it started,
                              or, if the reset came before the ``clk`` domain saw the
                              request, not at all; it is never taken in part, because the
                              held data has no reset and changes only while no transfer
                              can be in progress. ``COMMIT_BUSY`` reads 0 after the
                              reset. The slave takes a transfer in the first ``hclk``
                              cycle after release. From ECO 2 (release 1.3) the
                              ``COMMIT_DONE`` bit and its enable read 0 after the reset,
                              and such a late commit sets nothing.
both                          Each side as above.
============================  =================================================================

Register map
------------

AHB-Lite, 32-bit registers at word addresses. Every transfer completes with no wait
state, except an ERROR: a transfer with ``ahb_hsize`` other than 2, or to an address
not listed, gets the two-cycle ERROR response and has no effect. Read-only registers
ignore writes. Settings (``S``) are staging registers that take effect for the clk
domain only through a commit, at the start of the next sweep.

=======  ===============  ====  ====================================================  =======
offset   name             kind  fields                                                reset
=======  ===============  ====  ====================================================  =======
0x000    CTRL             RW    0 ENABLE (S), 2 FRESH (S); write 1 to bit 1           0
                                COMMIT, which reads 0
0x004    STATUS           RO    0 COMMIT_BUSY, 1 TILT_BUSY, 2 CORE_RESET,             --
                                3 FAN_ERR (bad fans counted), 15:8 FAN_ERRORS
0x008    IRQ_STATUS       W1C   0 SWEEP_DONE, 1 FAN_ERR; 2 COMMIT_DONE (ECO 2,        0
                                release 1.3)
0x00C    IRQ_ENABLE       RW    0 SWEEP_DONE, 1 FAN_ERR; 2 COMMIT_DONE (ECO 2,        0
                                release 1.3)
0x010    VOL_NX           RW S  8:0, 1 to 504                                         368
0x014    VOL_NY           RW S  8:0, 1 to 511                                         368
0x018    VOL_NZ           RW S  8:0, 1 to 511                                         368
0x01C    VOL_BASE         RW S  23:0 first word address                               0
0x020    BEAM_B0          RW S  17:0 signed Q7.10                                     0
0x024    BEAM_DB          RW S  9:0 Q0.10, 1 to 256                                   164
0x028    COL_YC           RW S  15:0 Q10.6                                            11776
0x02C    COL_ZOFF         RW S  15:0 Q10.6, at least 1                                6400
0x030    RANGE_SC         RW S  15:0 Q4.12                                            1729
0x034    RANGE_RO         RW S  17:0 signed Q9.8                                      25600
0x038    BLEND_W          RW S  8:0, 0 to 256                                         128
0x03C    BLEND_T          RW S  7:0 motion threshold (ECO 1, release 1.1)             255
0x040    TILT_CTRL        RW    7:0 INDEX, 8 DIR, 9 WRITE; a write starts the access  0
0x044    TILT_DATA        RW    write: data for a tilt write; read: data of the       0
                                last completed tilt read
0x050    LAT_MIN          RO    least round trip, tile ``t`` in bits ``8t+7:8t``       --
0x054    LAT_MAX          RO    greatest round trip, tile ``t`` in bits ``8t+7:8t``    --
0x058    FAN_COUNT        RO    15:0 fans completed                                   --
0x05C    SWEEP_COUNT      RO    15:0 sweeps that have ended, scanned or not           --
0x060    WORD_COUNT       RO    31:0 writes accepted by the store                     --
=======  ===============  ====  ====================================================  =======

Reads of RW registers other than TILT_DATA return what was written, in the fields
listed, and 0 elsewhere, except that a write outside a field's stated range is clamped
into it (``VOL_NX`` 1 to 504, ``VOL_NY`` and ``VOL_NZ`` at least 1, ``BEAM_DB`` 1 to
256, ``COL_ZOFF`` at least 1, ``BLEND_W`` at most 256) and reads back clamped. Bits
above a field are dropped before the clamp (a write of 0x200 to ``VOL_NX`` gives 1). ``FAN_ERRORS`` (a saturating count of
bad fans), ``FAN_ERR`` and the counters come from the last snapshot. In release 1.0,
offset 0x03C is not listed and gets the ERROR response. ECO 1 (release 1.1) adds
``BLEND_T`` there.

Commit
~~~~~~

Writing 1 to ``CTRL.COMMIT`` copies the staging settings into a hold register and starts
a transfer to the ``clk`` domain; ``COMMIT_BUSY`` is set until the ``clk`` domain has
taken the set. A commit written while one is busy is ignored, but the write still sets
ENABLE and FRESH in the staging registers. A CTRL write that sets
COMMIT together with ENABLE or FRESH commits the values that it writes. The ``clk`` domain applies
the set that it last took at the start of the next sweep, after every write of the old
sweep has been accepted by the store, so a sweep in progress never changes. A set taken
in the very cycle in which a sweep starts applies to the sweep after it. A commit
also clears the latency monitor (LAT_MIN to 255 and LAT_MAX to 0 in every byte) when
the ``clk`` domain takes it. ``FRESH`` applies to one sweep: the ``clk`` domain clears
its copy when a sweep starts with it. A sweep starts, for its settings and ``FRESH``, at
its first gap, so a sweep of one fan has none and leaves ``FRESH`` set.

From ECO 1 (release 1.1) the set includes ``BLEND_T``, so the hold register and the set
taken by the ``clk`` domain are eight bits wider. ``BLEND_T`` crosses like every other
setting: it is held unchanged from the copy into the hold register until the ``clk``
domain has taken it.

Tilt table
~~~~~~~~~~

A write to ``TILT_CTRL`` starts an access to entry ``INDEX`` of ``u_tilt_fwd``
(``DIR`` = 0) or ``u_tilt_rev`` (``DIR`` = 1): a write of ``TILT_DATA`` with
``WRITE`` = 1, else a read. ``TILT_BUSY`` is set until it completes; a write to
``TILT_CTRL`` while busy is ignored. In the ``clk`` domain the access waits for a cycle
in which the frame geometry does not read the tables. The access takes ``TILT_DATA``
as it stands when ``TILT_CTRL`` is written. A read's data returns with the
access's acknowledge, held stable until the ``hclk`` side has taken it. ``TILT_DATA`` takes
it at the ``hclk`` edge after the one at which ``TILT_BUSY`` falls, so every read that follows
a read of ``TILT_BUSY`` = 0 returns the new entry. A fan presented after the access
completed uses the new entry; a fan presented before it uses the old one.

Snapshots and interrupt
~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` domain sends a snapshot of FAN_ERRORS, LAT_MIN, LAT_MAX, FAN_COUNT,
SWEEP_COUNT and WORD_COUNT every time the previous one has been taken, about every 10
``hclk`` cycles. IRQ_STATUS.SWEEP_DONE is set when a snapshot's SWEEP_COUNT differs from
the previous snapshot's, and IRQ_STATUS.FAN_ERR when its FAN_ERRORS does. The first
snapshot after either reset is only recorded, so a reset raises no interrupt. A W1C
write and a set of the same bit in one cycle leave the bit set. ``ahb_irq`` is the OR of
the bits set in both IRQ_STATUS and IRQ_ENABLE. After ``ahb_hresetn`` the snapshot
fields (STATUS bits 3 and 15:8, LAT_MIN, LAT_MAX and the counters) read 0 until the
first snapshot arrives.

Commit-done interrupt (ECO 2, release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.2 the host polls ``STATUS.COMMIT_BUSY`` after each commit to learn when
the ``clk`` domain has taken the set, and bit 2 of IRQ_STATUS and IRQ_ENABLE reads 0 and
ignores writes. ECO 2 (release 1.3) adds ``IRQ_STATUS.COMMIT_DONE`` (bit 2, W1C, reset 0)
and ``IRQ_ENABLE.COMMIT_DONE`` (bit 2, RW, reset 0), and ``ahb_irq`` becomes the OR of
bits 0 to 2 of IRQ_STATUS and IRQ_ENABLE taken bit by bit. Both bits are ``hclk``
registers reset by ``ahb_hresetn`` alone; ``rst_n`` does not change them.

``COMMIT_DONE`` is set at the rising ``hclk`` edge at which ``COMMIT_BUSY`` falls, so a
read in any later cycle that returns ``COMMIT_BUSY`` = 0 for a commit also returns
``COMMIT_DONE`` = 1 for it, unless the host has cleared it since. If
``IRQ_ENABLE.COMMIT_DONE`` is 1, ``ahb_irq`` rises at the same edge. Each commit that the
``clk`` domain takes and whose acknowledge the ``hclk`` side sees sets the bit once; nothing
else sets it. A commit written in the cycle before that edge is written while
``COMMIT_BUSY`` is 1, so it is ignored like any other commit written while busy. A W1C write
clears only the bits written 1, and a write of 1 to bit 2 in the cycle in which the bit is
set leaves it set, as for bits 0 and 1. The snapshot rule (the first snapshot after either
reset is only recorded) concerns bits 0 and 1 alone.

==========================================  ================================================================
case                                        outcome (ECO 2, release 1.3)
==========================================  ================================================================
Commit taken by the ``clk`` domain          ``COMMIT_DONE`` is set at the ``hclk`` edge at which
                                            ``COMMIT_BUSY`` falls; ``ahb_irq`` rises with it if
                                            ``IRQ_ENABLE.COMMIT_DONE`` is 1.
Commit written while one is busy            Ignored as before (the hold register keeps the first set), and
                                            sets nothing more: one ``COMMIT_DONE`` for the first commit.
W1C write of bit 2 in the cycle of a set    The bit stays set, as for bits 0 and 1. A W1C write of bit 2 in
                                            any other cycle clears it; a write of 0 to bit 2 leaves it.
``rst_n`` low with a commit busy            ``COMMIT_BUSY`` stays 1 and the commit waits; it completes after
                                            the core reset is released, and ``COMMIT_DONE`` is then set as
                                            above. While ``rst_n`` is low the bit and its enable keep their
                                            values.
``ahb_hresetn`` low with a commit busy      After the reset ``COMMIT_DONE`` and ``IRQ_ENABLE.COMMIT_DONE``
                                            read 0 and ``ahb_irq`` is low. The commit may still complete in
                                            the ``clk`` domain (see Resets), but its late acknowledge sets
                                            nothing: the bit stays 0 until a commit written after the reset
                                            completes.
Access in the first ``hclk`` cycle after    After ``ahb_hresetn``: IRQ_STATUS and IRQ_ENABLE read 0 in all
either reset                                three bits, and a write there takes effect as in any other
                                            cycle. After ``rst_n``: both read what they held before the
                                            reset, with ``COMMIT_DONE`` still 0 for a commit that waits.
==========================================  ================================================================

Requests that meet
------------------

==================================================  ============================================================
case                                                outcome
==================================================  ============================================================
AHB-Lite write of a setting during a sweep          Only the staging register changes; the sweep keeps its set.
Commit during a sweep                               Taken at once by the ``clk`` domain, applied at the next
                                                    sweep's start.
Two commits before a sweep start                    The later one wins.
Tilt write and a fan's tilt read in one cycle       The read goes first; the write follows in the next free
                                                    cycle.
Store read of an address with a write pending       Cannot happen within a sweep; across sweeps the block waits
                                                    for every old write to be accepted.
Split word                                          The two halves reach the averager in consecutive cycles and
                                                    are merged into one write with the OR of both masks.
Result word and store return in one cycle           Both are taken: the result is blended or parked, the return
                                                    enters the old-word queue.
Blend ready while the write queue is full           The word is parked and dispatch stops until the park queue
                                                    is empty.
Park write and park read in one cycle               The write goes first; the read waits one cycle.
Sweep change with words still in flight             The new sweep's first dispatch waits until the averager is
                                                    empty.
Commit that changes ``BLEND_T`` during a sweep      ECO 1: the sweep in progress keeps its threshold to its last
                                                    word; the new threshold applies from the next sweep's
                                                    first word, like ``BLEND_W``.
``BLEND_T`` written without a commit                ECO 1: reads back at once; the ``clk`` domain keeps the
                                                    threshold of the last committed set.
``|new - old|`` equal to ``BLEND_T``                ECO 1: the byte is blended; only a difference above the
                                                    threshold writes the new sample.
``BLEND_T`` and a fresh sweep                       ECO 1: a fresh sweep writes new samples whatever the
                                                    threshold.
Byte with its mask bit clear                        Not written, whatever the threshold.
==================================================  ============================================================
