Equivalence of the top
======================

The top's synthesized netlist (``build/vsc_top/synth/vsc_top.v``, the netlist that the
top's layout reads) is proved equal to its RTL with ``vsc_tile`` kept as a box, so the four
tiles and the four SRAMs are compared at their pins. The proof now decides in about 10 s
with four threads.

Cause
-----

Register names were not the cause. All 6,189 register bits of the reference pair by name
with the 6,189 flip-flops of the netlist, memories and queue rows included
(``u_averager.u_tickets.entry[3][5]`` against the word ``entry[3]`` of the reference, for
example). None is merged, copied or dropped, except ``u_distributor.fan_err``, which
nothing reads.

The reference holds x in 29 cells: six multiplexers behind the five reads that can pass
the end of an array, of which synthesis warns, and 23 choices whose default is x:

=============================  ================================================
x in the reference             source
=============================  ================================================
``u_averager.u_tickets.head``  ``entry[read_index]`` of 36 rows, with a 6-bit index
``u_geometry.gap_angle_a``,    ``slot_angle``, ``sweep_start`` and ``slot_dir``
``gap_angle_b``,               of three slots, read with a 2-bit slot number
``gap_sweep_start``,
``gap_dir``
``Index``, ``Const``           x defaults of choices in ``vsc_top``
=============================  ================================================

The top's job asked the netlist to give every value that such an x may hold. At an index
past the end no netlist can, so each of these points could only be closed by showing that
the index never gets there, an invariant over the queue and slot state that the search
for a register relation did not find. It reported 443 points that differ, each with an x
of the reference among its leaves, and ran out:

::

    diagnosis: no trace: no run was found that reaches a case in which the designs part; 3488 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 539 s; no-proof ...

The 3,488 registers are those that the search for a counterexample left without a value
after the reset. Only registers without a reset can stay so (5,021 bits, 2,608 of them
rows of the four queues of ``u_averager``). They are a symptom of the open relation, not
of names that fail to pair.

Pairing the registers one to one is not open to this netlist. The 63 registers that reset
to 1 (``u_averager.u_latency.lat_min`` and 31 bits of ``u_regfile.staging``) are held
inverted in reset flip-flops, and a pairing that allows the complement also requires every
clear to come from an input or a synchronizer through plain gates. Here the clear of the
core registers passes the ``scan_mode`` multiplexer behind the reset synchronizer, and
the check rejected the netlist on that account.

Fix
---

``make equivalence-top`` (``tools/equivalence_top.mk``, in ``build/eq_top``) runs the top's
job with every x of the reference taken as a value that does not matter, which is what
the RTL leaves to synthesis there. The reset, the constant ``scan_mode`` and the relaxed
pulse rule are those of the top's job in ``tools/tools.mk``. The rule stops before the
proof if the x that the reference reports differ from the list above, so a new x in the
RTL is not passed unseen. The netlist and the synthesis stages are read as they are, and
``build/vsc_top/synth/vsc_top.v`` was identical byte for byte to the top layout's
``1_2_yosys.v``.

Results
-------

Measured with four threads on the same netlist, the first row with a budget of 600 s:

=======================  =================  ===============  ====  =========
rule                     x of the RTL       verdict          exit  wall time
=======================  =================  ===============  ====  =========
top's previous job       every value        INCONCLUSIVE     2     542 s
``equivalence-top``      any value          EQUIVALENT       0     10 s
``equivalence-top-bad``  any value          NOT-EQUIVALENT   1     227 s
=======================  =================  ===============  ====  =========

The earlier run of the previous job, on an older netlist, ran out at 2,438 s of a 3,600 s
budget in the same way. The proof compared 1,797 points of the reference and 20,364 of the
netlist, with 6,191 register outputs on each side, and its certificate was checked.

``make equivalence-top-bad`` turns the first ``sg13g2_and2_1`` whose input B is a bit of
``u_averager.u_write_queue.entry`` into ``sg13g2_or2_1`` in a copy of the netlist
(``build/eq_top/bad``), and passes only if the check ends with exit 1. The gate was
``_29228_``, in the data path of a queue without reset:

::

    Found difference for PO: vs_wr_data[7] (index 0)
    diagnosis: suspect: _29228_ (sg13g2_or2_1) net _02790_, may have to be the golden's _1113_[7]
    Verdict: NOT-EQUIVALENT (exit 1)

Not covered
-----------

Where the RTL gives x, the netlist's value is not checked. That matters only if the ticket
queue's read index can pass row 35 or a slot number of the frame geometry can reach 3, and
the proof does not show that neither can. The job holds ``scan_mode`` at 0 and leaves
glitches and clock crossings to other checks, as before. The top's placed and routed
netlists, with their scan flops, chains and repair buffers, were not proved. No synthesis
setting was changed or tried.
