Second whole sign-off run of the tile
=====================================

``signoff run signoff/vsc_tile.toml -j 5`` on the routed tile of run ``tile_late_derate``,
in both modes at every corner, with the kit's extra DRC rules. The verdict was SIGNOFF
OPEN: 25 checks passed, and slack, clocks, electrical and the run record are open, each
under its row in ``signoff/pending``. The tile was rebuilt from the committed files before
this run; its final DEF was identical byte for byte to that of ``tile_late_derate``.

Lines from the report:

::

    OPEN  slack        38 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.49732 ns (at least 0), u_read_window.fill_q[2][8]$_DFF_P_/Q
           to u_read_window.window_q[10]$_DFFE_PP_/D; 56 of 5498 endpoints miss, by 5.916 ns in all
      fail removal/func/fast_1p32V_m40C: -0.036207 ns, west_ctl_rst_n to u_stations.east_ctl_rst_n$_DFF_PP0_/RESET_B
      fail hold/func/fast_1p32V_m40C: -0.039421 ns, east_vr_data[14] to u_stations.west_vr_data[14]$_DFF_PP0_/D;
           23 of 5498 endpoints miss, by 0.3117 ns in all
    OPEN  clocks       8 of 10 items passed
      fail slew/func/typ_1p20V_25C: 227.54 ps (at most 150), u_stations.east_bw_data[39]$_DFF_P_/CLK; 34 of 2525 pins over
    OPEN  electrical   18 of 19 items passed
      fail port_buffers: 2 ports meet logic with no buffer or pad between: east_vr_data[28], east_vr_mask[3]
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF OPEN vsc_tile (not signed off): 25 passed; open: slack, clocks, electrical, record

================================  ==========  ===========================
figure                            limit       measured
================================  ==========  ===========================
setup slack, slow corner          0           -0.497 ns
hold slack, fast corner           0           -0.039 ns
clock-pin slew at typical         150 ps      228 ps
clock skew                        --          0.443 ns
static IR drop                    2.0%        0.25%
power, workload                   --          42.2 mW
lines, branches (tile bench)      90%         100%, 96.4%
mutants caught                    85%, 70%    93.3%, 90.0%
DRC and router violations         0           0 and 0
================================  ==========  ===========================

The first whole run (``tile_signoff_first``, on ``tile_corridor``) had read setup
-0.482 ns on 169 ends, hold -0.075 ns on 117, 242 ps of slew and three ports without a
buffer. The record row is not written, since the run is not PASS.
