include = "signoff/vsc_tile_fill.limits.toml"
design = "designs/vsc_tile.json"

[files]
synth = "build/vsc_tile/synth/vsc_tile.v"
def = "build/fill/vsc_tile/vsc_tile.def"
gds = "build/fill/vsc_tile/vsc_tile.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vsc_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vsc_tile.sdc"]
vars = { MODE = "shift" }

# port budgets from the mean clock arrival (doc/budgets.rst)
[[timing.port]]
name = "west_bw_*"
input_ns = [-0.35, 3.7]

[[timing.port]]
name = "west_sd_*"
input_ns = [-0.35, 3.7]

[[timing.port]]
name = "east_vr_*"
input_ns = [-0.35, 3.7]

[[timing.port]]
name = "west_ctl_rst_n"
input_ns = [-0.35, 3.7]

[[timing.port]]
name = "east_bw_*"
output_ns = [-0.35, 3.7]

[[timing.port]]
name = "east_sd_*"
output_ns = [-0.35, 3.7]

[[timing.port]]
name = "west_vr_*"
output_ns = [-0.35, 3.7]

[[timing.port]]
name = "east_ctl_rst_n"
output_ns = [-0.35, 3.7]

[[timing.port]]
name = "west_ctl_index*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "east_ctl_index*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "west_scan_*"
modes = ["shift"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = "east_scan_ret*"
modes = ["shift"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = "east_scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "east_scan_*"
modes = ["shift"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "west_scan_ret*"
modes = ["shift"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "west_scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "east_scan_ret*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "east_scan_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "west_scan_ret*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the bench runs the whole top, whose parking and tilt memories are the smaller macro
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at each chain output, open while clk is low, holds the last bit through the high phase for the next tile"

[[inserted]]
hold = { west_scan_en = 0, west_scan_mode = 0 }
ports = ["west_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan; the chains, their lockup latches and port buffers and the buffered scan feedthroughs are added after global placement"

# the SRAM access and lane clock assertions reach inside the design, which the design's own
# bench may not, so they run as a bench of their own for the mutants and coverage
[[extra_bench]]
top = "vsc_tb"
files = [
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
  "tb/vsc_tb.sv",
  "tb/vsc_tb_sram_checks.sv",
]
plusargs = ["+test=workload"]

# the stage's size, set before its first sign-off from the plan (Fill, section Sign-off):
# fill is shapes in the stream alone, so nothing in the database changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[frozen]
start = "build/spares/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 hands off the routed tile of release 1.2 with fill in its stream: every cell, wire, via and pin of the database stays as released"
