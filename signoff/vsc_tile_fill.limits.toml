# vsc_tile_fill: the tile of release 1.2 with fill, in release 1.4; the same limits as vsc_tile
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                  # twice the 24,000-cell estimate at LANES = 2

[limits]
ir_drop_pct = 2.0              # tile share of the 3% static drop; the top grid takes 1.0

[routing]
top_layer = "Metal5"           # tile signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # tile grid on Metal5 and TopMetal1; TopMetal2 is the block grid

# core clock, 150 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# outline fixed at RTL freeze: the routed tile's cells at 62% (60 to 64%) of the core area outside the SRAMs
[[goal]]
figure = "die_area_um2"
min = 1065000
max = 1100000
