include = "signoff/sdm_slice.limits.toml"
design = "designs/sdm_slice.json"
# axi_clk is core_clk divided by two, with aligned rising edges, and the constraints time paths
# between the two as synchronous paths, from each edge to the next edge of the other clock.
related_clocks = [["core_clk", "axi_clk"]]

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

# POWER
# The chip's bumps over the block are 16 um pads, each rail's on a 50 um grid, with the VSS grid
# set off by 25 um in both directions from the VDD grid (54 VDD and 40 VSS bumps). Each bump
# feeds the M9 straps of its net that cross its pad, at its centre and 6 um to either side.
# The tiles count with the power of their own run.
[power]
sources.VDD = [
  ["M9", 18.2, 28.0], ["M9", 18.2, 34.0], ["M9", 18.2, 40.0], ["M9", 29.0, 28.0], ["M9", 29.0, 34.0], ["M9", 29.0, 40.0],
  ["M9", 72.2, 28.0], ["M9", 72.2, 34.0], ["M9", 72.2, 40.0],
  ["M9", 115.4, 28.0], ["M9", 115.4, 34.0], ["M9", 115.4, 40.0], ["M9", 126.2, 28.0], ["M9", 126.2, 34.0], ["M9", 126.2, 40.0],
  ["M9", 169.4, 28.0], ["M9", 169.4, 34.0], ["M9", 169.4, 40.0],
  ["M9", 223.4, 28.0], ["M9", 223.4, 34.0], ["M9", 223.4, 40.0],
  ["M9", 266.6, 28.0], ["M9", 266.6, 34.0], ["M9", 266.6, 40.0], ["M9", 277.4, 28.0], ["M9", 277.4, 34.0], ["M9", 277.4, 40.0],
  ["M9", 320.6, 28.0], ["M9", 320.6, 34.0], ["M9", 320.6, 40.0],
  ["M9", 374.6, 28.0], ["M9", 374.6, 34.0], ["M9", 374.6, 40.0],
  ["M9", 417.8, 28.0], ["M9", 417.8, 34.0], ["M9", 417.8, 40.0], ["M9", 428.6, 28.0], ["M9", 428.6, 34.0], ["M9", 428.6, 40.0],
  ["M9", 18.2, 78.0], ["M9", 18.2, 84.0], ["M9", 18.2, 90.0], ["M9", 29.0, 78.0], ["M9", 29.0, 84.0], ["M9", 29.0, 90.0],
  ["M9", 72.2, 78.0], ["M9", 72.2, 84.0], ["M9", 72.2, 90.0],
  ["M9", 115.4, 78.0], ["M9", 115.4, 84.0], ["M9", 115.4, 90.0], ["M9", 126.2, 78.0], ["M9", 126.2, 84.0], ["M9", 126.2, 90.0],
  ["M9", 169.4, 78.0], ["M9", 169.4, 84.0], ["M9", 169.4, 90.0],
  ["M9", 223.4, 78.0], ["M9", 223.4, 84.0], ["M9", 223.4, 90.0],
  ["M9", 266.6, 78.0], ["M9", 266.6, 84.0], ["M9", 266.6, 90.0], ["M9", 277.4, 78.0], ["M9", 277.4, 84.0], ["M9", 277.4, 90.0],
  ["M9", 320.6, 78.0], ["M9", 320.6, 84.0], ["M9", 320.6, 90.0],
  ["M9", 374.6, 78.0], ["M9", 374.6, 84.0], ["M9", 374.6, 90.0],
  ["M9", 417.8, 78.0], ["M9", 417.8, 84.0], ["M9", 417.8, 90.0], ["M9", 428.6, 78.0], ["M9", 428.6, 84.0], ["M9", 428.6, 90.0],
  ["M9", 18.2, 128.0], ["M9", 18.2, 134.0], ["M9", 18.2, 140.0], ["M9", 29.0, 128.0], ["M9", 29.0, 134.0], ["M9", 29.0, 140.0],
  ["M9", 72.2, 128.0], ["M9", 72.2, 134.0], ["M9", 72.2, 140.0],
  ["M9", 115.4, 128.0], ["M9", 115.4, 134.0], ["M9", 115.4, 140.0], ["M9", 126.2, 128.0], ["M9", 126.2, 134.0], ["M9", 126.2, 140.0],
  ["M9", 169.4, 128.0], ["M9", 169.4, 134.0], ["M9", 169.4, 140.0],
  ["M9", 223.4, 128.0], ["M9", 223.4, 134.0], ["M9", 223.4, 140.0],
  ["M9", 266.6, 128.0], ["M9", 266.6, 134.0], ["M9", 266.6, 140.0], ["M9", 277.4, 128.0], ["M9", 277.4, 134.0], ["M9", 277.4, 140.0],
  ["M9", 320.6, 128.0], ["M9", 320.6, 134.0], ["M9", 320.6, 140.0],
  ["M9", 374.6, 128.0], ["M9", 374.6, 134.0], ["M9", 374.6, 140.0],
  ["M9", 417.8, 128.0], ["M9", 417.8, 134.0], ["M9", 417.8, 140.0], ["M9", 428.6, 128.0], ["M9", 428.6, 134.0], ["M9", 428.6, 140.0],
  ["M9", 18.2, 178.0], ["M9", 18.2, 184.0], ["M9", 18.2, 190.0], ["M9", 29.0, 178.0], ["M9", 29.0, 184.0], ["M9", 29.0, 190.0],
  ["M9", 72.2, 178.0], ["M9", 72.2, 184.0], ["M9", 72.2, 190.0],
  ["M9", 115.4, 178.0], ["M9", 115.4, 184.0], ["M9", 115.4, 190.0], ["M9", 126.2, 178.0], ["M9", 126.2, 184.0], ["M9", 126.2, 190.0],
  ["M9", 169.4, 178.0], ["M9", 169.4, 184.0], ["M9", 169.4, 190.0],
  ["M9", 223.4, 178.0], ["M9", 223.4, 184.0], ["M9", 223.4, 190.0],
  ["M9", 266.6, 178.0], ["M9", 266.6, 184.0], ["M9", 266.6, 190.0], ["M9", 277.4, 178.0], ["M9", 277.4, 184.0], ["M9", 277.4, 190.0],
  ["M9", 320.6, 178.0], ["M9", 320.6, 184.0], ["M9", 320.6, 190.0],
  ["M9", 374.6, 178.0], ["M9", 374.6, 184.0], ["M9", 374.6, 190.0],
  ["M9", 417.8, 178.0], ["M9", 417.8, 184.0], ["M9", 417.8, 190.0], ["M9", 428.6, 178.0], ["M9", 428.6, 184.0], ["M9", 428.6, 190.0],
  ["M9", 18.2, 228.0], ["M9", 18.2, 234.0], ["M9", 18.2, 240.0], ["M9", 29.0, 228.0], ["M9", 29.0, 234.0], ["M9", 29.0, 240.0],
  ["M9", 72.2, 228.0], ["M9", 72.2, 234.0], ["M9", 72.2, 240.0],
  ["M9", 115.4, 228.0], ["M9", 115.4, 234.0], ["M9", 115.4, 240.0], ["M9", 126.2, 228.0], ["M9", 126.2, 234.0], ["M9", 126.2, 240.0],
  ["M9", 169.4, 228.0], ["M9", 169.4, 234.0], ["M9", 169.4, 240.0],
  ["M9", 223.4, 228.0], ["M9", 223.4, 234.0], ["M9", 223.4, 240.0],
  ["M9", 266.6, 228.0], ["M9", 266.6, 234.0], ["M9", 266.6, 240.0], ["M9", 277.4, 228.0], ["M9", 277.4, 234.0], ["M9", 277.4, 240.0],
  ["M9", 320.6, 228.0], ["M9", 320.6, 234.0], ["M9", 320.6, 240.0],
  ["M9", 374.6, 228.0], ["M9", 374.6, 234.0], ["M9", 374.6, 240.0],
  ["M9", 417.8, 228.0], ["M9", 417.8, 234.0], ["M9", 417.8, 240.0], ["M9", 428.6, 228.0], ["M9", 428.6, 234.0], ["M9", 428.6, 240.0],
  ["M9", 18.2, 278.0], ["M9", 18.2, 284.0], ["M9", 18.2, 290.0], ["M9", 29.0, 278.0], ["M9", 29.0, 284.0], ["M9", 29.0, 290.0],
  ["M9", 72.2, 278.0], ["M9", 72.2, 284.0], ["M9", 72.2, 290.0],
  ["M9", 115.4, 278.0], ["M9", 115.4, 284.0], ["M9", 115.4, 290.0], ["M9", 126.2, 278.0], ["M9", 126.2, 284.0], ["M9", 126.2, 290.0],
  ["M9", 169.4, 278.0], ["M9", 169.4, 284.0], ["M9", 169.4, 290.0],
  ["M9", 223.4, 278.0], ["M9", 223.4, 284.0], ["M9", 223.4, 290.0],
  ["M9", 266.6, 278.0], ["M9", 266.6, 284.0], ["M9", 266.6, 290.0], ["M9", 277.4, 278.0], ["M9", 277.4, 284.0], ["M9", 277.4, 290.0],
  ["M9", 320.6, 278.0], ["M9", 320.6, 284.0], ["M9", 320.6, 290.0],
  ["M9", 374.6, 278.0], ["M9", 374.6, 284.0], ["M9", 374.6, 290.0],
  ["M9", 417.8, 278.0], ["M9", 417.8, 284.0], ["M9", 417.8, 290.0], ["M9", 428.6, 278.0], ["M9", 428.6, 284.0], ["M9", 428.6, 290.0],
]
sources.VSS = [
  ["M9", 45.2, 53.0], ["M9", 45.2, 59.0], ["M9", 45.2, 65.0],
  ["M9", 99.2, 53.0], ["M9", 99.2, 59.0], ["M9", 99.2, 65.0],
  ["M9", 142.4, 53.0], ["M9", 142.4, 59.0], ["M9", 142.4, 65.0], ["M9", 153.2, 53.0], ["M9", 153.2, 59.0], ["M9", 153.2, 65.0],
  ["M9", 196.4, 53.0], ["M9", 196.4, 59.0], ["M9", 196.4, 65.0],
  ["M9", 250.4, 53.0], ["M9", 250.4, 59.0], ["M9", 250.4, 65.0],
  ["M9", 293.6, 53.0], ["M9", 293.6, 59.0], ["M9", 293.6, 65.0], ["M9", 304.4, 53.0], ["M9", 304.4, 59.0], ["M9", 304.4, 65.0],
  ["M9", 347.6, 53.0], ["M9", 347.6, 59.0], ["M9", 347.6, 65.0],
  ["M9", 390.8, 53.0], ["M9", 390.8, 59.0], ["M9", 390.8, 65.0], ["M9", 401.6, 53.0], ["M9", 401.6, 59.0], ["M9", 401.6, 65.0],
  ["M9", 45.2, 103.0], ["M9", 45.2, 109.0], ["M9", 45.2, 115.0],
  ["M9", 99.2, 103.0], ["M9", 99.2, 109.0], ["M9", 99.2, 115.0],
  ["M9", 142.4, 103.0], ["M9", 142.4, 109.0], ["M9", 142.4, 115.0], ["M9", 153.2, 103.0], ["M9", 153.2, 109.0], ["M9", 153.2, 115.0],
  ["M9", 196.4, 103.0], ["M9", 196.4, 109.0], ["M9", 196.4, 115.0],
  ["M9", 250.4, 103.0], ["M9", 250.4, 109.0], ["M9", 250.4, 115.0],
  ["M9", 293.6, 103.0], ["M9", 293.6, 109.0], ["M9", 293.6, 115.0], ["M9", 304.4, 103.0], ["M9", 304.4, 109.0], ["M9", 304.4, 115.0],
  ["M9", 347.6, 103.0], ["M9", 347.6, 109.0], ["M9", 347.6, 115.0],
  ["M9", 390.8, 103.0], ["M9", 390.8, 109.0], ["M9", 390.8, 115.0], ["M9", 401.6, 103.0], ["M9", 401.6, 109.0], ["M9", 401.6, 115.0],
  ["M9", 45.2, 153.0], ["M9", 45.2, 159.0], ["M9", 45.2, 165.0],
  ["M9", 99.2, 153.0], ["M9", 99.2, 159.0], ["M9", 99.2, 165.0],
  ["M9", 142.4, 153.0], ["M9", 142.4, 159.0], ["M9", 142.4, 165.0], ["M9", 153.2, 153.0], ["M9", 153.2, 159.0], ["M9", 153.2, 165.0],
  ["M9", 196.4, 153.0], ["M9", 196.4, 159.0], ["M9", 196.4, 165.0],
  ["M9", 250.4, 153.0], ["M9", 250.4, 159.0], ["M9", 250.4, 165.0],
  ["M9", 293.6, 153.0], ["M9", 293.6, 159.0], ["M9", 293.6, 165.0], ["M9", 304.4, 153.0], ["M9", 304.4, 159.0], ["M9", 304.4, 165.0],
  ["M9", 347.6, 153.0], ["M9", 347.6, 159.0], ["M9", 347.6, 165.0],
  ["M9", 390.8, 153.0], ["M9", 390.8, 159.0], ["M9", 390.8, 165.0], ["M9", 401.6, 153.0], ["M9", 401.6, 159.0], ["M9", 401.6, 165.0],
  ["M9", 45.2, 203.0], ["M9", 45.2, 209.0], ["M9", 45.2, 215.0],
  ["M9", 99.2, 203.0], ["M9", 99.2, 209.0], ["M9", 99.2, 215.0],
  ["M9", 142.4, 203.0], ["M9", 142.4, 209.0], ["M9", 142.4, 215.0], ["M9", 153.2, 203.0], ["M9", 153.2, 209.0], ["M9", 153.2, 215.0],
  ["M9", 196.4, 203.0], ["M9", 196.4, 209.0], ["M9", 196.4, 215.0],
  ["M9", 250.4, 203.0], ["M9", 250.4, 209.0], ["M9", 250.4, 215.0],
  ["M9", 293.6, 203.0], ["M9", 293.6, 209.0], ["M9", 293.6, 215.0], ["M9", 304.4, 203.0], ["M9", 304.4, 209.0], ["M9", 304.4, 215.0],
  ["M9", 347.6, 203.0], ["M9", 347.6, 209.0], ["M9", 347.6, 215.0],
  ["M9", 390.8, 203.0], ["M9", 390.8, 209.0], ["M9", 390.8, 215.0], ["M9", 401.6, 203.0], ["M9", 401.6, 209.0], ["M9", 401.6, 215.0],
  ["M9", 45.2, 253.0], ["M9", 45.2, 259.0], ["M9", 45.2, 265.0],
  ["M9", 99.2, 253.0], ["M9", 99.2, 259.0], ["M9", 99.2, 265.0],
  ["M9", 142.4, 253.0], ["M9", 142.4, 259.0], ["M9", 142.4, 265.0], ["M9", 153.2, 253.0], ["M9", 153.2, 259.0], ["M9", 153.2, 265.0],
  ["M9", 196.4, 253.0], ["M9", 196.4, 259.0], ["M9", 196.4, 265.0],
  ["M9", 250.4, 253.0], ["M9", 250.4, 259.0], ["M9", 250.4, 265.0],
  ["M9", 293.6, 253.0], ["M9", 293.6, 259.0], ["M9", 293.6, 265.0], ["M9", 304.4, 253.0], ["M9", 304.4, 259.0], ["M9", 304.4, 265.0],
  ["M9", 347.6, 253.0], ["M9", 347.6, 259.0], ["M9", 347.6, 265.0],
  ["M9", 390.8, 253.0], ["M9", 390.8, 259.0], ["M9", 390.8, 265.0], ["M9", 401.6, 253.0], ["M9", 401.6, 259.0], ["M9", 401.6, 265.0],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 32 chains are made in layout, each chain through one tile chain and then a segment of top registers; the RTL passes scan_in to the tiles and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_core", "scan_lockup_axi"]
reason = "lockup latches of the scan chain that holds the axi_clk registers, one on each clock before the change of clock, open while it is low"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[22]", "axi_rdata[23]",
         "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]",
         "axi_rdata[30]", "axi_rdata[31]"]
reason = "the slave gives only OKAY and SLVERR, whose low bit is 0, and no register is wider than 20 bits, so read data bits 31 to 20 are 0 (interface, Register port)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers lie on word addresses and the byte offset within a word is not decoded (interface, Register port)"

# SCAN INPUTS IN FUNCTIONAL MODE
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is held low, so scan_in reaches only SI pins of the tiles' first scan flops, which the scan multiplexers deselect; the functional constraints cut these paths and the shift mode times them"
