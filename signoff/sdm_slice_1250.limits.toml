# Top, 1.25 GHz speed grade: slice with tables, reduction network, LLR stage, register port and pass-through
kind = "block"
kit = "asap7"
cells = 36000              # twice the estimate of 18,000 cells of the top's own

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800          # 1.25 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600          # core_clk divided by two
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.360]    # carrier recovery abuts the west edge

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.440]   # FEC decoder one channel east
load_ff = 10.0

[[timing.port]]
name = "dfb_*"
modes = ["func"]
input_ns = [0.0, 0.400]    # equalizer decision-feedback bus, north to south
output_ns = [0.0, 0.400]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.445]    # chip reset controller, as release 1.x; gates the ready outputs in its first cycle

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]    # against axi_clk
output_ns = [0.0, 0.890]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]    # resets and scan ports: the chip's reset and test controllers, as release 1.x
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# POWER AND LAYERS
[limits]
ir_drop_pct = 2.2          # top share of the 3% per rail; the tile holds 0.8%

[power]
macro_mw = { fakeregfile_128x64 = 2.8 }   # 2.5 mW at 1.125 GHz, scaled with the read rate

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# GOALS
[[goal]]
figure = "bench_symbols_per_cycle"     # FIGURE symbols_per_cycle, sustained across a page swap
min = 2.0

[[goal]]
figure = "bench_latency_cycles"        # FIGURE latency_cycles, sample to LLR
max = 18

[[goal]]
figure = "bench_dfb_latency_cycles"    # FIGURE dfb_latency_cycles, pass-through
min = 2
max = 2

[[goal]]
figure = "die_area_um2"                # outline 444.852 x 318.060 um, as release 1.x
max = 141500
