{
  "top": "vsc_tile",
  "files": [
    "rtl/common/vsc_pkg.sv",
    "rtl/common/vsc_clock_gate.sv",
    "rtl/common/vsc_reset_sync.sv",
    "rtl/common/vsc_sram_256x32.sv",
    "rtl/common/vsc_sram_256x64.sv",
    "rtl/common/vsc_sync.sv",
    "rtl/tile/vsc_beam_store.sv",
    "rtl/tile/vsc_lane.sv",
    "rtl/tile/vsc_lane_control.sv",
    "rtl/tile/vsc_latency_equalizer.sv",
    "rtl/tile/vsc_lerp.sv",
    "rtl/tile/vsc_read_window.sv",
    "rtl/tile/vsc_result_packer.sv",
    "rtl/tile/vsc_tile.sv",
    "rtl/tile/vsc_tile_stations.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "west_ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vsc_tb",
    "files": [
      "rtl/top/vsc_ahb_slave.sv",
      "rtl/top/vsc_beam_distributor.sv",
      "rtl/top/vsc_blend.sv",
      "rtl/top/vsc_column_scheduler.sv",
      "rtl/top/vsc_column_unit.sv",
      "rtl/top/vsc_commit_crossing.sv",
      "rtl/top/vsc_cordic.sv",
      "rtl/top/vsc_dispatch_arbiter.sv",
      "rtl/top/vsc_frame_geometry.sv",
      "rtl/top/vsc_latency_monitor.sv",
      "rtl/top/vsc_old_word_queue.sv",
      "rtl/top/vsc_park_queue.sv",
      "rtl/top/vsc_reciprocal.sv",
      "rtl/top/vsc_regfile.sv",
      "rtl/top/vsc_row_walker.sv",
      "rtl/top/vsc_sector_table.sv",
      "rtl/top/vsc_sector_walker.sv",
      "rtl/top/vsc_shift_queue.sv",
      "rtl/top/vsc_snapshot_crossing.sv",
      "rtl/top/vsc_sweep_averager.sv",
      "rtl/top/vsc_ticket_queue.sv",
      "rtl/top/vsc_top.sv",
      "rtl/top/vsc_top_stations.sv",
      "tb/vsc_tb_ahb_master.sv",
      "tb/vsc_tb_beam_driver.sv",
      "tb/vsc_tb_store.sv",
      "tb/vsc_tb_monitor.sv",
      "tb/vsc_tb.sv"
    ],
    "instance": "dut.u_tile_0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "flow/constraints/vsc_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
