include = "signoff/vsc_tile.limits.toml"
design = "designs/vsc_tile.json"

[files]
synth = "build/vsc_tile/synth/vsc_tile.v"
def = "build/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.def"
gds = "build/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.gds"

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
