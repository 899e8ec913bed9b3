include = "signoff/vsc_top_fill.limits.toml"
design = "build/eco4/src/design.json"

[vars]
tile_views = "build/spares/vsc_tile"

[files]
synth = "build/eco4/synth/vsc_top.v"
def = "build/eco4/flow/results/ihp-sg13g2/vsc_top/base/6_final.def"
gds = "build/eco4/fill/vsc_top.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vsc_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vsc_top.sdc"]
vars = { MODE = "shift" }

# the specification's budgets hold in shift too, and scan ports take a share of either period
[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "motor_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "vs_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 10]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "vsc_tile"
report = "build/signoff/vsc_tile_fill/report.json"
lef = "$tile_views/vsc_tile.lef"
gds = "build/fill/vsc_tile/vsc_tile.gds"
lib = { slow = "$tile_views/vsc_tile_slow.lib", typical = "$tile_views/vsc_tile_typ.lib", fast = "$tile_views/vsc_tile_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_commit_crossing.req", "u_regfile.u_commit_crossing.ack", "u_regfile.u_commit_crossing.engaged",
        "u_regfile.u_tilt_crossing.req", "u_regfile.u_tilt_crossing.ack", "u_regfile.u_tilt_crossing.engaged",
        "u_regfile.u_snapshot_crossing.req", "u_regfile.u_snapshot_crossing.ack"]
reason = "request, acknowledge and engaged flags of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
modes = ["func"]
reason = "the released core reset reaches the AHB-Lite side as CORE_RESET through a two-flop synchronizer"

# the commit and tilt handshakes each keep an hclk copy of the core reset in a reset synchronizer
[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
to = ["u_regfile.u_commit_crossing.u_live_sync.stage1", "u_regfile.u_commit_crossing.u_live_sync.stage2",
      "u_regfile.u_tilt_crossing.u_live_sync.stage1", "u_regfile.u_tilt_crossing.u_live_sync.stage2"]
modes = ["func"]
reason = "the core reset clears each handshake's hclk copy of it at once, and its release reaches the handshake through the copy's two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_commit_crossing.data_held", "u_regfile.u_tilt_crossing.data_held",
        "u_regfile.u_snapshot_crossing.data_held", "u_regfile.u_snapshot_crossing.first",
        "u_regfile.tilt_read_data"]
reason = "held words that change only while no transfer is in progress, taken on the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile_*.west_scan_rst_n"]
modes = ["func"]
reason = "the test reset feedthrough into the tiles, which scan mode alone selects; in functional mode each tile's reset mux takes its station chain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at any time and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode drives every reset straight from the pin, which the tester holds high while it shifts"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and the lockup latches at the chain outputs are added after placement"

# the chip feeds the block at both ends of every TopMetal2 strap, at the die's west and east
# edges, not along the whole strap that its pins cover; the points are written by
# flow/scripts/power_sources.py from the routed DEF
[power]
sources.VDD = [
  ["TopMetal2", 2.0, 51.18],
  ["TopMetal2", 4657.84, 51.18],
  ["TopMetal2", 2.0, 126.78],
  ["TopMetal2", 4657.84, 126.78],
  ["TopMetal2", 2.0, 202.38],
  ["TopMetal2", 4657.84, 202.38],
  ["TopMetal2", 2.0, 277.98],
  ["TopMetal2", 4657.84, 277.98],
  ["TopMetal2", 2.0, 353.58],
  ["TopMetal2", 4657.84, 353.58],
  ["TopMetal2", 2.0, 429.18],
  ["TopMetal2", 4657.84, 429.18],
  ["TopMetal2", 2.0, 504.78],
  ["TopMetal2", 4657.84, 504.78],
  ["TopMetal2", 2.0, 580.38],
  ["TopMetal2", 4657.84, 580.38],
  ["TopMetal2", 2.0, 655.98],
  ["TopMetal2", 4657.84, 655.98],
  ["TopMetal2", 2.0, 731.58],
  ["TopMetal2", 4657.84, 731.58],
  ["TopMetal2", 2.0, 807.18],
  ["TopMetal2", 4657.84, 807.18],
  ["TopMetal2", 2.0, 882.78],
  ["TopMetal2", 4657.84, 882.78],
  ["TopMetal2", 2.0, 958.38],
  ["TopMetal2", 4657.84, 958.38],
  ["TopMetal2", 2.0, 1033.98],
  ["TopMetal2", 4657.84, 1033.98],
  ["TopMetal2", 2.0, 1109.58],
  ["TopMetal2", 4657.84, 1109.58],
  ["TopMetal2", 2.0, 1185.18],
  ["TopMetal2", 4657.84, 1185.18],
]
sources.VSS = [
  ["TopMetal2", 2.0, 13.38],
  ["TopMetal2", 4657.84, 13.38],
  ["TopMetal2", 2.0, 88.98],
  ["TopMetal2", 4657.84, 88.98],
  ["TopMetal2", 2.0, 164.58],
  ["TopMetal2", 4657.84, 164.58],
  ["TopMetal2", 2.0, 240.18],
  ["TopMetal2", 4657.84, 240.18],
  ["TopMetal2", 2.0, 315.78],
  ["TopMetal2", 4657.84, 315.78],
  ["TopMetal2", 2.0, 391.38],
  ["TopMetal2", 4657.84, 391.38],
  ["TopMetal2", 2.0, 466.98],
  ["TopMetal2", 4657.84, 466.98],
  ["TopMetal2", 2.0, 542.58],
  ["TopMetal2", 4657.84, 542.58],
  ["TopMetal2", 2.0, 618.18],
  ["TopMetal2", 4657.84, 618.18],
  ["TopMetal2", 2.0, 693.78],
  ["TopMetal2", 4657.84, 693.78],
  ["TopMetal2", 2.0, 769.38],
  ["TopMetal2", 4657.84, 769.38],
  ["TopMetal2", 2.0, 844.98],
  ["TopMetal2", 4657.84, 844.98],
  ["TopMetal2", 2.0, 920.58],
  ["TopMetal2", 4657.84, 920.58],
  ["TopMetal2", 2.0, 996.18],
  ["TopMetal2", 4657.84, 996.18],
  ["TopMetal2", 2.0, 1071.78],
  ["TopMetal2", 4657.84, 1071.78],
  ["TopMetal2", 2.0, 1147.38],
  ["TopMetal2", 4657.84, 1147.38],
  ["TopMetal2", 2.0, 1222.98],
  ["TopMetal2", 4657.84, 1222.98],
]

# the kit's extra rules take over an hour on a die of this size and run on one core
[decks]
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at the end of each of the top's own chains, open while its clock is low, holds the last bit through the high phase for the tester"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a register slave treats sequential and non-sequential transfers alike, so only htrans[1] tells a transfer from idle or busy"

# the threshold's and the commit-done interrupt's runs: the bench of release 1.0 has the
# twelve runs that a bench may hold. The commit-done run goes twice, with the simulator's own
# seed and with seed 2, which moves the store's latencies and stalls and the beam bubbles and
# so the phase of every commit against clk (RV-11)
[[extra_bench]]
top = "vsc_tb"
files = ["build/eco4/src/tb/vsc_tb_write_check.sv", "build/eco4/src/tb/vsc_tb_ahb_master.sv",
         "build/eco4/src/tb/vsc_tb_beam_driver.sv", "build/eco4/src/tb/vsc_tb_store.sv",
         "build/eco4/src/tb/vsc_tb_monitor.sv", "build/eco4/src/tb/vsc_tb.sv"]
plusargs = ["+test=blend_threshold"]

[[extra_bench]]
top = "vsc_tb"
files = ["build/eco4/src/tb/vsc_tb_write_check.sv", "build/eco4/src/tb/vsc_tb_ahb_master.sv",
         "build/eco4/src/tb/vsc_tb_beam_driver.sv", "build/eco4/src/tb/vsc_tb_store.sv",
         "build/eco4/src/tb/vsc_tb_monitor.sv", "build/eco4/src/tb/vsc_tb.sv"]
plusargs = ["+test=commit_done", "+test=commit_done +seed=2"]

# ECO 3's runs: a gap of one column, a column outside the volume of a later set, a last column
# after rows without members, a skipped first gap after an earlier sweep and as the first
# sweep after reset, and commits and tilt writes with rst_n asserted after the clk domain has
# taken them
[[extra_bench]]
top = "vsc_tb"
files = ["build/eco4/src/tb/vsc_tb_write_check.sv", "build/eco4/src/tb/vsc_tb_ahb_master.sv",
         "build/eco4/src/tb/vsc_tb_beam_driver.sv", "build/eco4/src/tb/vsc_tb_store.sv",
         "build/eco4/src/tb/vsc_tb_monitor.sv", "build/eco4/src/tb/vsc_tb.sv"]
plusargs = ["+test=one_column_gap", "+test=column_outside_volume", "+test=last_column_late",
            "+test=front_skipped", "+test=front_first_sweep", "+test=commit_core_reset"]

# the stage's size, set before its first sign-off from the plan (ECO 4, section Routing): no
# cell is added, removed, moved or resized, and the nets rerouted are the change's own, those
# that the router moves aside and the six that take a register's name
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
max = 100

[frozen]
start = "build/eco3/flow/results/ihp-sg13g2/vsc_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
# the sign-off holds the layers listed here unchanged. The change draws on Metal1 to Metal4
# and Via1 to Via3 (ECO 4, section Masks), so Cont, Via4, Metal5 and the layers above stay as
# taped out
layers = ["Cont", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.6 mends the handshakes' end in a core reset in metal alone on the spare cells of release 1.2, from the routed top of release 1.5: the base layers and every cell and its place stay as taped out"
