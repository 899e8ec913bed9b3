First sign-off runs of the top
==============================

The routed top of run ``top_clock_spine`` (5,506 x 1,074 um, 32,633 synthesized cells and
four tile instances) was checked with the sign-off command in three parts, one folder
each: every check but the decks (``build/signoff/top_main``), structure, crossings, power
and IR drop again after the configuration was completed (``build/signoff/top_fix``), and
DRC and LVS (``build/signoff/top_decks``). The tiles are timed by their Liberty views, not
flat.

Lines from the reports:

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1255 s
    PASS  lvs          12 of 12 items passed, 1590 s
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_tile_0/east_bw_data[63] 311 fF
         (at most 300), u_tile_1/east_bw_data[63] 308.7 fF (at most 300)
    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
         scan_out[4], scan_out[5], scan_out[6], scan_out[7]

=================================  ===========  ====================================
figure                             limit        measured
=================================  ===========  ====================================
setup slack, worst corner          0            +0.139 ns
hold slack, worst corner           0            +0.052 ns
static IR drop, top grid           1.0%         0.137% (1.6 mV, an estimate: the
                                                tiles' power is their Liberty's)
power, workload                    --           50.5 mW (estimate, as above)
=================================  ===========  ====================================

The first run of the crossings check found two more crossings: the snapshot's mark of
its first transfer after a core reset, which is held data like the rest of the
snapshot and was added to the qualified entry, and the test reset feedthrough into the
tiles, which functional mode never selects and which now has an entry of its own.
``ahb_htrans[0]`` is listed as an unread input, since a register slave treats sequential
and non-sequential transfers alike. The top's own scan chains are not stitched yet, so
its scan ports ``scan_in[7:4]`` and ``scan_out[7:4]`` still stand as the RTL ties them.

DRC ran the kit's main rules only: the extra rules, which run on one core, were left
out on the top (``[decks] extra_rules = false``), and density was not checked. The tile
inside the top is a black box there, covered by its own deck run, which passed with
the extra rules (``build/signoff/tile_decks``).
