include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"

[files]
synth = "build/sdm_tile/1_synth.v"
def = "build/sdm_tile/final.def"
gds = "build/sdm_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile.sdc"]

# PORT BUDGETS
# The tile's budgets against the top's paths, as constraints/sdm_tile.sdc derives them.
[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.04, 0.55]    # stage 4 register of the top, about 250 um away

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.04, 0.45]    # point-write registers of the spine half, up to 200 um away
output_ns = [0.0, 0.5]     # 4-way select of the spine half into its read register

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.6]     # one merge in the spine before stage 9

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tbl_*"
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches two chains by place; the RTL leaves scan_in unread and ties scan_out low"

# TILE BENCH
# The slice bench cannot see which of two tied points wins, since the LLRs are equal for either,
# so the tile's own bench checks the tie-break rule on the tile's result port.
[[extra_bench]]
top = "sdm_tile_tb"
files = ["models/ICGx1_ASAP7_75t_L.v", "tb/sdm_model_pkg.sv", "tb/sdm_tile_tb.sv"]
plusargs = ["+test=random", "+test=ties"]
