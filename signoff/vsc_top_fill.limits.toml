# vsc_top_fill: the top level of release 1.3 with fill, over the filled tiles, in release 1.4; the same limits as vsc_top, with the kit's density rules
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # twice the 20,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.0              # top share of the 3% static drop; each tile takes 2.0

[routing]
top_supply_layer = "TopMetal2" # block grid

[decks]
density = true                 # the kit's density rules over the filled block, tiles included

# core clock, 150 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# AHB-Lite fabric clock, 60 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# port budgets from the mean clock arrival at the registers
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "motor_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vs_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained rate: at least 2 x LANES voxels a cycle over a sweep
[[goal]]
figure = "voxel_rate_margin"
value = "bench_voxels_per_kcycle - 2000 * bench_lanes"
min = 0

# 50 million voxels at ten sweeps a second is 3.34 voxels a cycle at 150 MHz
[[goal]]
figure = "bench_voxels_per_kcycle"
min = 3334

# fixed round trip: at most 32 cycles, equal from every tile
[[goal]]
figure = "bench_round_trip_max_cycles"
max = 32

[[goal]]
figure = "round_trip_spread"
value = "bench_round_trip_max_cycles - bench_round_trip_min_cycles"
max = 0

# outline fixed at RTL freeze: four tiles at their outline, the channels, the clock strip and the top region
[[goal]]
figure = "die_area_um2"
max = 6300000

# a rectangle about three times as long as tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.5
max = 3.5
