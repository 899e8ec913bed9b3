First whole sign-off run of the tile
====================================

``signoff run signoff/vsc_tile.toml -j 4`` on the routed tile of run ``tile_corridor``
(1,014.72 x 1,039.50 um, 17,187 placed cells, 11,907 synthesized). The verdict was
SIGNOFF FAIL. Most checks that reported a failure did so only because the pending rows
written before the tile routed had nothing under them; every such row has since been
removed.

Checks that passed on their own items: lock, bench, coverage, mutants, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, sdc, constrained and exceptions. Lines from the report:

::

    fail setup/func/slow_1p08V_125C -0.48181 ns (at least 0), u_read_window.fill_q[2][8]$_DFF_P_/Q
         to u_read_window.window_q[144]$_DFFE_PP_/D; 169 of 5498 endpoints miss, by 29.09 ns in all
    fail hold/func/fast_1p32V_m40C -0.075271 ns (at least 0), west_bw_data[58] to
         u_stations.east_bw_data[58]$_DFF_P_/D; 117 of 5498 endpoints miss, by 2.963 ns in all
    fail removal/func/fast_1p32V_m40C -0.032617 ns, west_ctl_rst_n to u_stations.east_ctl_rst_n
    fail slew/func/typ_1p20V_25C 242.09 ps (at most 150), u_stations.east_bw_data[39]$_DFF_P_/CLK;
         29 of 2525 pins over
    fail port_buffers 3 ports meet logic with no buffer or pad between: east_vr_data[28],
         east_vr_mask[3], east_vr_mask[6]
    fail synth/test=workload fails from ones: vsc_sweep_averager.sv:365: Assertion failed

===============================  ==========  ===============================
figure                           limit       measured
===============================  ==========  ===============================
setup slack, slow corner         0           -0.482 ns
hold slack, fast corner          0           -0.075 ns
clock latency                    --          1.48 ns (slow)
clock-pin slew at typical        150 ps      242 ps
static IR drop                   2.0%        0.34% (4.0 mV)
power, workload                  --          42.3 mW
router and DRC violations        0           0 and 0
===============================  ==========  ===============================

The flow's own final report had read +0.01 ns setup and +0.02 ns hold. Sign-off
extracts afresh and times the slow corner at the maximum and the fast corner at the
minimum RC, about 12% from the flow's nominal extraction, which the margins of the
repair after routing do not cover. The slack, clock slew and port buffer misses stand
in ``signoff/pending``.

The gate simulation miss came from the testbench: a reset held low from time zero gave
the asynchronous clears no edge, so an assertion in the averager sampled the all-ones
state at the first clock edge. With the resets asserted by an edge at time zero, a
later ``--only gatesim`` run passed (62 s).
