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
vsc_tile_fill,bench_lanes,2
vsc_tile_fill,bench_round_trip_max_cycles,31
vsc_tile_fill,bench_round_trip_min_cycles,31
vsc_tile_fill,bench_voxels_per_kcycle,5465
vsc_tile_fill,cell_area_um2,322546
vsc_tile_fill,core_area_um2,965533
vsc_tile_fill,die_area_um2,1.09386e+06
vsc_tile_fill,excepted_endpoints,0
vsc_tile_fill,exceptions,3
vsc_tile_fill,hold_slack_ns,0.080341
vsc_tile_fill,period_ns,6.666
vsc_tile_fill,power_mw,41.5081
vsc_tile_fill,setup_slack_ns,0.087839
vsc_tile_fill,synth_cells,12058
vsc_tile_fill,timed_endpoints,14360
vsc_tile_fill,wire_length_um,1.35625e+06
vsc_tile_spares,bench_lanes,2
vsc_tile_spares,bench_round_trip_max_cycles,31
vsc_tile_spares,bench_round_trip_min_cycles,31
vsc_tile_spares,bench_voxels_per_kcycle,5465
vsc_tile_spares,cell_area_um2,322546
vsc_tile_spares,core_area_um2,965533
vsc_tile_spares,die_area_um2,1.09386e+06
vsc_tile_spares,excepted_endpoints,0
vsc_tile_spares,exceptions,3
vsc_tile_spares,hold_slack_ns,0.080341
vsc_tile_spares,period_ns,6.666
vsc_tile_spares,power_mw,41.5081
vsc_tile_spares,setup_slack_ns,0.087839
vsc_tile_spares,synth_cells,12058
vsc_tile_spares,timed_endpoints,14360
vsc_tile_spares,wire_length_um,1.35625e+06
vsc_top,bench_lanes,2
vsc_top,bench_round_trip_max_cycles,31
vsc_top,bench_round_trip_min_cycles,31
vsc_top,bench_voxels_per_kcycle,5465
vsc_top,cell_area_um2,746976
vsc_top,core_area_um2,5.83587e+06
vsc_top,die_area_um2,6.25304e+06
vsc_top,die_aspect,3.47257
vsc_top,excepted_endpoints,4411
vsc_top,exceptions,12
vsc_top,hold_slack_ns,0.1233
vsc_top,max_delays_ns,63.332
vsc_top,period_ns,6.666
vsc_top,power_mw,218.286
vsc_top,round_trip_spread,0
vsc_top,setup_slack_ns,0.313734
vsc_top,synth_cells,32633
vsc_top,timed_endpoints,35571
vsc_top,voxel_rate_margin,1465
vsc_top,wire_length_um,2.33111e+06
vsc_top_eco1,bench_lanes,2
vsc_top_eco1,bench_round_trip_max_cycles,31
vsc_top_eco1,bench_round_trip_min_cycles,31
vsc_top_eco1,bench_voxels_per_kcycle,5465
vsc_top_eco1,cell_area_um2,760067
vsc_top_eco1,core_area_um2,5.83587e+06
vsc_top_eco1,die_area_um2,6.25304e+06
vsc_top_eco1,die_aspect,3.47257
vsc_top_eco1,excepted_endpoints,4523
vsc_top_eco1,exceptions,12
vsc_top_eco1,hold_slack_ns,0.131613
vsc_top_eco1,max_delays_ns,63.332
vsc_top_eco1,period_ns,6.666
vsc_top_eco1,power_mw,219.032
vsc_top_eco1,round_trip_spread,0
vsc_top_eco1,setup_slack_ns,0.347515
vsc_top_eco1,synth_cells,33501
vsc_top_eco1,timed_endpoints,35835
vsc_top_eco1,voxel_rate_margin,1465
vsc_top_eco1,wire_length_um,2.42563e+06
vsc_top_eco2,bench_lanes,2
vsc_top_eco2,bench_round_trip_max_cycles,31
vsc_top_eco2,bench_round_trip_min_cycles,31
vsc_top_eco2,bench_voxels_per_kcycle,5465
vsc_top_eco2,cell_area_um2,780490
vsc_top_eco2,core_area_um2,5.83587e+06
vsc_top_eco2,die_area_um2,6.25304e+06
vsc_top_eco2,die_aspect,3.47257
vsc_top_eco2,excepted_endpoints,4527
vsc_top_eco2,exceptions,12
vsc_top_eco2,hold_slack_ns,0.131613
vsc_top_eco2,max_delays_ns,63.332
vsc_top_eco2,period_ns,6.666
vsc_top_eco2,power_mw,219.122
vsc_top_eco2,round_trip_spread,0
vsc_top_eco2,setup_slack_ns,0.347488
vsc_top_eco2,synth_cells,33435
vsc_top_eco2,timed_endpoints,35849
vsc_top_eco2,voxel_rate_margin,1465
vsc_top_eco2,wire_length_um,2.45585e+06
vsc_top_eco3,bench_lanes,2
vsc_top_eco3,bench_round_trip_max_cycles,31
vsc_top_eco3,bench_round_trip_min_cycles,31
vsc_top_eco3,bench_voxels_per_kcycle,5465
vsc_top_eco3,cell_area_um2,780490
vsc_top_eco3,core_area_um2,5.83587e+06
vsc_top_eco3,die_area_um2,6.25304e+06
vsc_top_eco3,die_aspect,3.47257
vsc_top_eco3,excepted_endpoints,4551
vsc_top_eco3,exceptions,12
vsc_top_eco3,hold_slack_ns,0.131613
vsc_top_eco3,max_delays_ns,63.332
vsc_top_eco3,period_ns,6.666
vsc_top_eco3,power_mw,219.139
vsc_top_eco3,round_trip_spread,0
vsc_top_eco3,setup_slack_ns,0.347455
vsc_top_eco3,synth_cells,33471
vsc_top_eco3,timed_endpoints,35873
vsc_top_eco3,voxel_rate_margin,1465
vsc_top_eco3,wire_length_um,2.45921e+06
vsc_top_eco4,bench_lanes,2
vsc_top_eco4,bench_round_trip_max_cycles,31
vsc_top_eco4,bench_round_trip_min_cycles,31
vsc_top_eco4,bench_voxels_per_kcycle,5465
vsc_top_eco4,cell_area_um2,780490
vsc_top_eco4,core_area_um2,5.83587e+06
vsc_top_eco4,die_area_um2,6.25304e+06
vsc_top_eco4,die_aspect,3.47257
vsc_top_eco4,excepted_endpoints,4563
vsc_top_eco4,exceptions,12
vsc_top_eco4,hold_slack_ns,0.131611
vsc_top_eco4,max_delays_ns,63.332
vsc_top_eco4,period_ns,6.666
vsc_top_eco4,power_mw,219.167
vsc_top_eco4,round_trip_spread,0
vsc_top_eco4,setup_slack_ns,0.347382
vsc_top_eco4,synth_cells,33346
vsc_top_eco4,timed_endpoints,35915
vsc_top_eco4,voxel_rate_margin,1465
vsc_top_eco4,wire_length_um,2.46367e+06
vsc_top_fill,bench_lanes,2
vsc_top_fill,bench_round_trip_max_cycles,31
vsc_top_fill,bench_round_trip_min_cycles,31
vsc_top_fill,bench_voxels_per_kcycle,5465
vsc_top_fill,cell_area_um2,780490
vsc_top_fill,core_area_um2,5.83587e+06
vsc_top_fill,die_area_um2,6.25304e+06
vsc_top_fill,die_aspect,3.47257
vsc_top_fill,excepted_endpoints,4527
vsc_top_fill,exceptions,12
vsc_top_fill,hold_slack_ns,0.131613
vsc_top_fill,max_delays_ns,63.332
vsc_top_fill,period_ns,6.666
vsc_top_fill,power_mw,219.122
vsc_top_fill,round_trip_spread,0
vsc_top_fill,setup_slack_ns,0.347488
vsc_top_fill,synth_cells,33435
vsc_top_fill,timed_endpoints,35849
vsc_top_fill,voxel_rate_margin,1465
vsc_top_fill,wire_length_um,2.45585e+06
vsc_top_spares,bench_lanes,2
vsc_top_spares,bench_round_trip_max_cycles,31
vsc_top_spares,bench_round_trip_min_cycles,31
vsc_top_spares,bench_voxels_per_kcycle,5465
vsc_top_spares,cell_area_um2,780490
vsc_top_spares,core_area_um2,5.83587e+06
vsc_top_spares,die_area_um2,6.25304e+06
vsc_top_spares,die_aspect,3.47257
vsc_top_spares,excepted_endpoints,4523
vsc_top_spares,exceptions,12
vsc_top_spares,hold_slack_ns,0.131613
vsc_top_spares,max_delays_ns,63.332
vsc_top_spares,period_ns,6.666
vsc_top_spares,power_mw,219.114
vsc_top_spares,round_trip_spread,0
vsc_top_spares,setup_slack_ns,0.347492
vsc_top_spares,synth_cells,33501
vsc_top_spares,timed_endpoints,35835
vsc_top_spares,voxel_rate_margin,1465
vsc_top_spares,wire_length_um,2.45421e+06
