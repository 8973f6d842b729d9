# Tile, 1.25 GHz speed grade: 16 identical instances of the reduction tile
kind = "block"
kit = "asap7"
cells = 48000              # twice the estimate of 24,000 cells per tile

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800          # 1.25 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# POWER AND LAYERS
[limits]
ir_drop_pct = 0.8          # tile share of the 3% per rail; the top holds 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# GOALS
[[goal]]
figure = "die_area_um2"                # outline 92.772 x 54.000 um, as release 1.x
max = 5010
