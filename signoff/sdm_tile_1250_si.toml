# Release 2.1 tile: release 2.0's tile laid out again with the rules for crosstalk (make tile-si).
# It includes release 2.0's locked limits.
include = "signoff/sdm_tile_1250.limits.toml"
design = "designs/sdm_tile_1250_si.json"

[files]
synth = "build/sdm_tile_1250_si/1_synth.v"
def = "build/sdm_tile_1250_si/final.def"
gds = "build/sdm_tile_1250_si/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdm_tile_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile_1250.sdc"]

# PORT BUDGETS
# The tile's budgets against the top's paths, as constraints/sdm_tile_1250.sdc derives them.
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
files = ["build/eco/src/models/ICGx1_ASAP7_75t_L.v", "build/eco/src/tb/sdm_model_pkg.sv", "build/eco/src/tb/sdm_tile_tb.sv"]
plusargs = ["+test=random", "+test=ties"]
