name,figure,value
vsc_tile,bench_lanes,2
vsc_tile,bench_round_trip_max_cycles,31
vsc_tile,bench_round_trip_min_cycles,31
vsc_tile,bench_voxels_per_kcycle,5465
vsc_tile,cell_area_um2,315252
vsc_tile,core_area_um2,965533
vsc_tile,die_area_um2,1.09386e+06
vsc_tile,excepted_endpoints,0
vsc_tile,exceptions,3
vsc_tile,hold_slack_ns,0.078483
vsc_tile,period_ns,6.666
vsc_tile,power_mw,41.495
vsc_tile,setup_slack_ns,0.088039
vsc_tile,synth_cells,12058
vsc_tile,timed_endpoints,14360
vsc_tile,wire_length_um,1.34752e+06
