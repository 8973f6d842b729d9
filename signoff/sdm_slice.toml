include = "signoff/sdm_slice.limits.toml"
design = "designs/sdm_slice.json"

[vars]
tile_views = "build/sdm_tile/views"

[files]
synth = "build/sdm_slice/1_synth.v"
def = "build/sdm_slice/final.def"
gds = "build/sdm_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_slice_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "sdm_tile"
lef = "$tile_views/sdm_tile.lef"
gds = "build/sdm_tile/final.gds"
lib = { slow = "$tile_views/sdm_tile_ss.lib", typical = "$tile_views/sdm_tile_tt.lib", fast = "$tile_views/sdm_tile_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 32 chains are made in layout, each chain through one tile chain and then a segment of top registers; the RTL passes scan_in to the tiles and ties scan_out low"
