include = "signoff/sdm_slice_1250.limits.toml"
design = "designs/sdm_slice_1250_si.json"
# axi_clk is core_clk divided by two, with aligned rising edges, and the constraints time paths
# between the two as synchronous paths, from each edge to the next edge of the other clock.
related_clocks = [["core_clk", "axi_clk"]]

[vars]
tile_views = "build/sdm_tile_1250_si/views"

# Release 2.1, the 800 ps speed grade with crosstalk designed out, laid out again from release 2.0's
# synthesized netlist and floorplan (make slice-si). It includes release 2.0's locked limits.
[files]
synth = "build/sdm_slice_1250_si/1_synth.v"
def = "build/sdm_slice_1250_si/final.def"
gds = "build/sdm_slice_1250_si/final.gds"

# DROP-IN OUTLINE
# The chip's floorplan takes release 2.1 in release 1.x's place, so its ports, pins, pin order,
# outline and the M9 straps on which the bumps land are those of release 1.0's routed top. Make
# checks that layout's checksum before this run (release-checksums).
[frozen]
start = "build/sdm_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "release 2.1 drops into release 1.x's place in the chip floorplan"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdm_slice_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_slice_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The release 2.1 tile, whose own run at 800 ps the levels check reads.
[[macro]]
name = "sdm_tile"
lef = "$tile_views/sdm_tile.lef"
gds = "build/sdm_tile_1250_si/final.gds"
report = "build/signoff/sdm_tile_1250_si/report.json"
lib = { slow = "$tile_views/sdm_tile_ss.lib", typical = "$tile_views/sdm_tile_tt.lib", fast = "$tile_views/sdm_tile_ff.lib" }

# POWER (written by scripts/bump_sources.py)
# Bumps of 16 um on a 50 um grid per rail, centred on the die, VSS set off by 25 um in x and y
# (9 x 6 VDD, 8 x 5 VSS). Each feeds the M9 straps of its net under its pad, at its centre row
# and 6 um above and below.
[power]
# VDD: 54 bumps, 486 points
sources.VDD = [
  ["M9", 15.5, 28.03], ["M9", 15.5, 34.03], ["M9", 15.5, 40.03], ["M9", 20.9, 28.03], ["M9", 20.9, 34.03], ["M9", 20.9, 40.03],
  ["M9", 26.3, 28.03], ["M9", 26.3, 34.03], ["M9", 26.3, 40.03], ["M9", 69.5, 28.03], ["M9", 69.5, 34.03], ["M9", 69.5, 40.03],
  ["M9", 74.9, 28.03], ["M9", 74.9, 34.03], ["M9", 74.9, 40.03], ["M9", 80.3, 28.03], ["M9", 80.3, 34.03], ["M9", 80.3, 40.03],
  ["M9", 118.1, 28.03], ["M9", 118.1, 34.03], ["M9", 118.1, 40.03], ["M9", 123.5, 28.03], ["M9", 123.5, 34.03], ["M9", 123.5, 40.03],
  ["M9", 128.9, 28.03], ["M9", 128.9, 34.03], ["M9", 128.9, 40.03], ["M9", 166.7, 28.03], ["M9", 166.7, 34.03], ["M9", 166.7, 40.03],
  ["M9", 172.1, 28.03], ["M9", 172.1, 34.03], ["M9", 172.1, 40.03], ["M9", 177.5, 28.03], ["M9", 177.5, 34.03], ["M9", 177.5, 40.03],
  ["M9", 215.3, 28.03], ["M9", 215.3, 34.03], ["M9", 215.3, 40.03], ["M9", 220.7, 28.03], ["M9", 220.7, 34.03], ["M9", 220.7, 40.03],
  ["M9", 226.1, 28.03], ["M9", 226.1, 34.03], ["M9", 226.1, 40.03], ["M9", 269.3, 28.03], ["M9", 269.3, 34.03], ["M9", 269.3, 40.03],
  ["M9", 274.7, 28.03], ["M9", 274.7, 34.03], ["M9", 274.7, 40.03], ["M9", 280.1, 28.03], ["M9", 280.1, 34.03], ["M9", 280.1, 40.03],
  ["M9", 317.9, 28.03], ["M9", 317.9, 34.03], ["M9", 317.9, 40.03], ["M9", 323.3, 28.03], ["M9", 323.3, 34.03], ["M9", 323.3, 40.03],
  ["M9", 328.7, 28.03], ["M9", 328.7, 34.03], ["M9", 328.7, 40.03], ["M9", 366.5, 28.03], ["M9", 366.5, 34.03], ["M9", 366.5, 40.03],
  ["M9", 371.9, 28.03], ["M9", 371.9, 34.03], ["M9", 371.9, 40.03], ["M9", 377.3, 28.03], ["M9", 377.3, 34.03], ["M9", 377.3, 40.03],
  ["M9", 415.1, 28.03], ["M9", 415.1, 34.03], ["M9", 415.1, 40.03], ["M9", 420.5, 28.03], ["M9", 420.5, 34.03], ["M9", 420.5, 40.03],
  ["M9", 425.9, 28.03], ["M9", 425.9, 34.03], ["M9", 425.9, 40.03], ["M9", 15.5, 78.03], ["M9", 15.5, 84.03], ["M9", 15.5, 90.03],
  ["M9", 20.9, 78.03], ["M9", 20.9, 84.03], ["M9", 20.9, 90.03], ["M9", 26.3, 78.03], ["M9", 26.3, 84.03], ["M9", 26.3, 90.03],
  ["M9", 69.5, 78.03], ["M9", 69.5, 84.03], ["M9", 69.5, 90.03], ["M9", 74.9, 78.03], ["M9", 74.9, 84.03], ["M9", 74.9, 90.03],
  ["M9", 80.3, 78.03], ["M9", 80.3, 84.03], ["M9", 80.3, 90.03], ["M9", 118.1, 78.03], ["M9", 118.1, 84.03], ["M9", 118.1, 90.03],
  ["M9", 123.5, 78.03], ["M9", 123.5, 84.03], ["M9", 123.5, 90.03], ["M9", 128.9, 78.03], ["M9", 128.9, 84.03], ["M9", 128.9, 90.03],
  ["M9", 166.7, 78.03], ["M9", 166.7, 84.03], ["M9", 166.7, 90.03], ["M9", 172.1, 78.03], ["M9", 172.1, 84.03], ["M9", 172.1, 90.03],
  ["M9", 177.5, 78.03], ["M9", 177.5, 84.03], ["M9", 177.5, 90.03], ["M9", 215.3, 78.03], ["M9", 215.3, 84.03], ["M9", 215.3, 90.03],
  ["M9", 220.7, 78.03], ["M9", 220.7, 84.03], ["M9", 220.7, 90.03], ["M9", 226.1, 78.03], ["M9", 226.1, 84.03], ["M9", 226.1, 90.03],
  ["M9", 269.3, 78.03], ["M9", 269.3, 84.03], ["M9", 269.3, 90.03], ["M9", 274.7, 78.03], ["M9", 274.7, 84.03], ["M9", 274.7, 90.03],
  ["M9", 280.1, 78.03], ["M9", 280.1, 84.03], ["M9", 280.1, 90.03], ["M9", 317.9, 78.03], ["M9", 317.9, 84.03], ["M9", 317.9, 90.03],
  ["M9", 323.3, 78.03], ["M9", 323.3, 84.03], ["M9", 323.3, 90.03], ["M9", 328.7, 78.03], ["M9", 328.7, 84.03], ["M9", 328.7, 90.03],
  ["M9", 366.5, 78.03], ["M9", 366.5, 84.03], ["M9", 366.5, 90.03], ["M9", 371.9, 78.03], ["M9", 371.9, 84.03], ["M9", 371.9, 90.03],
  ["M9", 377.3, 78.03], ["M9", 377.3, 84.03], ["M9", 377.3, 90.03], ["M9", 415.1, 78.03], ["M9", 415.1, 84.03], ["M9", 415.1, 90.03],
  ["M9", 420.5, 78.03], ["M9", 420.5, 84.03], ["M9", 420.5, 90.03], ["M9", 425.9, 78.03], ["M9", 425.9, 84.03], ["M9", 425.9, 90.03],
  ["M9", 15.5, 128.03], ["M9", 15.5, 134.03], ["M9", 15.5, 140.03], ["M9", 20.9, 128.03], ["M9", 20.9, 134.03], ["M9", 20.9, 140.03],
  ["M9", 26.3, 128.03], ["M9", 26.3, 134.03], ["M9", 26.3, 140.03], ["M9", 69.5, 128.03], ["M9", 69.5, 134.03], ["M9", 69.5, 140.03],
  ["M9", 74.9, 128.03], ["M9", 74.9, 134.03], ["M9", 74.9, 140.03], ["M9", 80.3, 128.03], ["M9", 80.3, 134.03], ["M9", 80.3, 140.03],
  ["M9", 118.1, 128.03], ["M9", 118.1, 134.03], ["M9", 118.1, 140.03], ["M9", 123.5, 128.03], ["M9", 123.5, 134.03], ["M9", 123.5, 140.03],
  ["M9", 128.9, 128.03], ["M9", 128.9, 134.03], ["M9", 128.9, 140.03], ["M9", 166.7, 128.03], ["M9", 166.7, 134.03], ["M9", 166.7, 140.03],
  ["M9", 172.1, 128.03], ["M9", 172.1, 134.03], ["M9", 172.1, 140.03], ["M9", 177.5, 128.03], ["M9", 177.5, 134.03], ["M9", 177.5, 140.03],
  ["M9", 215.3, 128.03], ["M9", 215.3, 134.03], ["M9", 215.3, 140.03], ["M9", 220.7, 128.03], ["M9", 220.7, 134.03], ["M9", 220.7, 140.03],
  ["M9", 226.1, 128.03], ["M9", 226.1, 134.03], ["M9", 226.1, 140.03], ["M9", 269.3, 128.03], ["M9", 269.3, 134.03], ["M9", 269.3, 140.03],
  ["M9", 274.7, 128.03], ["M9", 274.7, 134.03], ["M9", 274.7, 140.03], ["M9", 280.1, 128.03], ["M9", 280.1, 134.03], ["M9", 280.1, 140.03],
  ["M9", 317.9, 128.03], ["M9", 317.9, 134.03], ["M9", 317.9, 140.03], ["M9", 323.3, 128.03], ["M9", 323.3, 134.03], ["M9", 323.3, 140.03],
  ["M9", 328.7, 128.03], ["M9", 328.7, 134.03], ["M9", 328.7, 140.03], ["M9", 366.5, 128.03], ["M9", 366.5, 134.03], ["M9", 366.5, 140.03],
  ["M9", 371.9, 128.03], ["M9", 371.9, 134.03], ["M9", 371.9, 140.03], ["M9", 377.3, 128.03], ["M9", 377.3, 134.03], ["M9", 377.3, 140.03],
  ["M9", 415.1, 128.03], ["M9", 415.1, 134.03], ["M9", 415.1, 140.03], ["M9", 420.5, 128.03], ["M9", 420.5, 134.03], ["M9", 420.5, 140.03],
  ["M9", 425.9, 128.03], ["M9", 425.9, 134.03], ["M9", 425.9, 140.03], ["M9", 15.5, 178.03], ["M9", 15.5, 184.03], ["M9", 15.5, 190.03],
  ["M9", 20.9, 178.03], ["M9", 20.9, 184.03], ["M9", 20.9, 190.03], ["M9", 26.3, 178.03], ["M9", 26.3, 184.03], ["M9", 26.3, 190.03],
  ["M9", 69.5, 178.03], ["M9", 69.5, 184.03], ["M9", 69.5, 190.03], ["M9", 74.9, 178.03], ["M9", 74.9, 184.03], ["M9", 74.9, 190.03],
  ["M9", 80.3, 178.03], ["M9", 80.3, 184.03], ["M9", 80.3, 190.03], ["M9", 118.1, 178.03], ["M9", 118.1, 184.03], ["M9", 118.1, 190.03],
  ["M9", 123.5, 178.03], ["M9", 123.5, 184.03], ["M9", 123.5, 190.03], ["M9", 128.9, 178.03], ["M9", 128.9, 184.03], ["M9", 128.9, 190.03],
  ["M9", 166.7, 178.03], ["M9", 166.7, 184.03], ["M9", 166.7, 190.03], ["M9", 172.1, 178.03], ["M9", 172.1, 184.03], ["M9", 172.1, 190.03],
  ["M9", 177.5, 178.03], ["M9", 177.5, 184.03], ["M9", 177.5, 190.03], ["M9", 215.3, 178.03], ["M9", 215.3, 184.03], ["M9", 215.3, 190.03],
  ["M9", 220.7, 178.03], ["M9", 220.7, 184.03], ["M9", 220.7, 190.03], ["M9", 226.1, 178.03], ["M9", 226.1, 184.03], ["M9", 226.1, 190.03],
  ["M9", 269.3, 178.03], ["M9", 269.3, 184.03], ["M9", 269.3, 190.03], ["M9", 274.7, 178.03], ["M9", 274.7, 184.03], ["M9", 274.7, 190.03],
  ["M9", 280.1, 178.03], ["M9", 280.1, 184.03], ["M9", 280.1, 190.03], ["M9", 317.9, 178.03], ["M9", 317.9, 184.03], ["M9", 317.9, 190.03],
  ["M9", 323.3, 178.03], ["M9", 323.3, 184.03], ["M9", 323.3, 190.03], ["M9", 328.7, 178.03], ["M9", 328.7, 184.03], ["M9", 328.7, 190.03],
  ["M9", 366.5, 178.03], ["M9", 366.5, 184.03], ["M9", 366.5, 190.03], ["M9", 371.9, 178.03], ["M9", 371.9, 184.03], ["M9", 371.9, 190.03],
  ["M9", 377.3, 178.03], ["M9", 377.3, 184.03], ["M9", 377.3, 190.03], ["M9", 415.1, 178.03], ["M9", 415.1, 184.03], ["M9", 415.1, 190.03],
  ["M9", 420.5, 178.03], ["M9", 420.5, 184.03], ["M9", 420.5, 190.03], ["M9", 425.9, 178.03], ["M9", 425.9, 184.03], ["M9", 425.9, 190.03],
  ["M9", 15.5, 228.03], ["M9", 15.5, 234.03], ["M9", 15.5, 240.03], ["M9", 20.9, 228.03], ["M9", 20.9, 234.03], ["M9", 20.9, 240.03],
  ["M9", 26.3, 228.03], ["M9", 26.3, 234.03], ["M9", 26.3, 240.03], ["M9", 69.5, 228.03], ["M9", 69.5, 234.03], ["M9", 69.5, 240.03],
  ["M9", 74.9, 228.03], ["M9", 74.9, 234.03], ["M9", 74.9, 240.03], ["M9", 80.3, 228.03], ["M9", 80.3, 234.03], ["M9", 80.3, 240.03],
  ["M9", 118.1, 228.03], ["M9", 118.1, 234.03], ["M9", 118.1, 240.03], ["M9", 123.5, 228.03], ["M9", 123.5, 234.03], ["M9", 123.5, 240.03],
  ["M9", 128.9, 228.03], ["M9", 128.9, 234.03], ["M9", 128.9, 240.03], ["M9", 166.7, 228.03], ["M9", 166.7, 234.03], ["M9", 166.7, 240.03],
  ["M9", 172.1, 228.03], ["M9", 172.1, 234.03], ["M9", 172.1, 240.03], ["M9", 177.5, 228.03], ["M9", 177.5, 234.03], ["M9", 177.5, 240.03],
  ["M9", 215.3, 228.03], ["M9", 215.3, 234.03], ["M9", 215.3, 240.03], ["M9", 220.7, 228.03], ["M9", 220.7, 234.03], ["M9", 220.7, 240.03],
  ["M9", 226.1, 228.03], ["M9", 226.1, 234.03], ["M9", 226.1, 240.03], ["M9", 269.3, 228.03], ["M9", 269.3, 234.03], ["M9", 269.3, 240.03],
  ["M9", 274.7, 228.03], ["M9", 274.7, 234.03], ["M9", 274.7, 240.03], ["M9", 280.1, 228.03], ["M9", 280.1, 234.03], ["M9", 280.1, 240.03],
  ["M9", 317.9, 228.03], ["M9", 317.9, 234.03], ["M9", 317.9, 240.03], ["M9", 323.3, 228.03], ["M9", 323.3, 234.03], ["M9", 323.3, 240.03],
  ["M9", 328.7, 228.03], ["M9", 328.7, 234.03], ["M9", 328.7, 240.03], ["M9", 366.5, 228.03], ["M9", 366.5, 234.03], ["M9", 366.5, 240.03],
  ["M9", 371.9, 228.03], ["M9", 371.9, 234.03], ["M9", 371.9, 240.03], ["M9", 377.3, 228.03], ["M9", 377.3, 234.03], ["M9", 377.3, 240.03],
  ["M9", 415.1, 228.03], ["M9", 415.1, 234.03], ["M9", 415.1, 240.03], ["M9", 420.5, 228.03], ["M9", 420.5, 234.03], ["M9", 420.5, 240.03],
  ["M9", 425.9, 228.03], ["M9", 425.9, 234.03], ["M9", 425.9, 240.03], ["M9", 15.5, 278.03], ["M9", 15.5, 284.03], ["M9", 15.5, 290.03],
  ["M9", 20.9, 278.03], ["M9", 20.9, 284.03], ["M9", 20.9, 290.03], ["M9", 26.3, 278.03], ["M9", 26.3, 284.03], ["M9", 26.3, 290.03],
  ["M9", 69.5, 278.03], ["M9", 69.5, 284.03], ["M9", 69.5, 290.03], ["M9", 74.9, 278.03], ["M9", 74.9, 284.03], ["M9", 74.9, 290.03],
  ["M9", 80.3, 278.03], ["M9", 80.3, 284.03], ["M9", 80.3, 290.03], ["M9", 118.1, 278.03], ["M9", 118.1, 284.03], ["M9", 118.1, 290.03],
  ["M9", 123.5, 278.03], ["M9", 123.5, 284.03], ["M9", 123.5, 290.03], ["M9", 128.9, 278.03], ["M9", 128.9, 284.03], ["M9", 128.9, 290.03],
  ["M9", 166.7, 278.03], ["M9", 166.7, 284.03], ["M9", 166.7, 290.03], ["M9", 172.1, 278.03], ["M9", 172.1, 284.03], ["M9", 172.1, 290.03],
  ["M9", 177.5, 278.03], ["M9", 177.5, 284.03], ["M9", 177.5, 290.03], ["M9", 215.3, 278.03], ["M9", 215.3, 284.03], ["M9", 215.3, 290.03],
  ["M9", 220.7, 278.03], ["M9", 220.7, 284.03], ["M9", 220.7, 290.03], ["M9", 226.1, 278.03], ["M9", 226.1, 284.03], ["M9", 226.1, 290.03],
  ["M9", 269.3, 278.03], ["M9", 269.3, 284.03], ["M9", 269.3, 290.03], ["M9", 274.7, 278.03], ["M9", 274.7, 284.03], ["M9", 274.7, 290.03],
  ["M9", 280.1, 278.03], ["M9", 280.1, 284.03], ["M9", 280.1, 290.03], ["M9", 317.9, 278.03], ["M9", 317.9, 284.03], ["M9", 317.9, 290.03],
  ["M9", 323.3, 278.03], ["M9", 323.3, 284.03], ["M9", 323.3, 290.03], ["M9", 328.7, 278.03], ["M9", 328.7, 284.03], ["M9", 328.7, 290.03],
  ["M9", 366.5, 278.03], ["M9", 366.5, 284.03], ["M9", 366.5, 290.03], ["M9", 371.9, 278.03], ["M9", 371.9, 284.03], ["M9", 371.9, 290.03],
  ["M9", 377.3, 278.03], ["M9", 377.3, 284.03], ["M9", 377.3, 290.03], ["M9", 415.1, 278.03], ["M9", 415.1, 284.03], ["M9", 415.1, 290.03],
  ["M9", 420.5, 278.03], ["M9", 420.5, 284.03], ["M9", 420.5, 290.03], ["M9", 425.9, 278.03], ["M9", 425.9, 284.03], ["M9", 425.9, 290.03],
]
# VSS: 40 bumps, 360 points
sources.VSS = [
  ["M9", 39.8, 53.03], ["M9", 39.8, 59.03], ["M9", 39.8, 65.03], ["M9", 45.2, 53.03], ["M9", 45.2, 59.03], ["M9", 45.2, 65.03],
  ["M9", 50.6, 53.03], ["M9", 50.6, 59.03], ["M9", 50.6, 65.03], ["M9", 93.8, 53.03], ["M9", 93.8, 59.03], ["M9", 93.8, 65.03],
  ["M9", 99.2, 53.03], ["M9", 99.2, 59.03], ["M9", 99.2, 65.03], ["M9", 104.6, 53.03], ["M9", 104.6, 59.03], ["M9", 104.6, 65.03],
  ["M9", 142.4, 53.03], ["M9", 142.4, 59.03], ["M9", 142.4, 65.03], ["M9", 147.8, 53.03], ["M9", 147.8, 59.03], ["M9", 147.8, 65.03],
  ["M9", 153.2, 53.03], ["M9", 153.2, 59.03], ["M9", 153.2, 65.03], ["M9", 191, 53.03], ["M9", 191, 59.03], ["M9", 191, 65.03],
  ["M9", 196.4, 53.03], ["M9", 196.4, 59.03], ["M9", 196.4, 65.03], ["M9", 201.8, 53.03], ["M9", 201.8, 59.03], ["M9", 201.8, 65.03],
  ["M9", 239.6, 53.03], ["M9", 239.6, 59.03], ["M9", 239.6, 65.03], ["M9", 245, 53.03], ["M9", 245, 59.03], ["M9", 245, 65.03],
  ["M9", 250.4, 53.03], ["M9", 250.4, 59.03], ["M9", 250.4, 65.03], ["M9", 293.6, 53.03], ["M9", 293.6, 59.03], ["M9", 293.6, 65.03],
  ["M9", 299, 53.03], ["M9", 299, 59.03], ["M9", 299, 65.03], ["M9", 304.4, 53.03], ["M9", 304.4, 59.03], ["M9", 304.4, 65.03],
  ["M9", 342.2, 53.03], ["M9", 342.2, 59.03], ["M9", 342.2, 65.03], ["M9", 347.6, 53.03], ["M9", 347.6, 59.03], ["M9", 347.6, 65.03],
  ["M9", 353, 53.03], ["M9", 353, 59.03], ["M9", 353, 65.03], ["M9", 390.8, 53.03], ["M9", 390.8, 59.03], ["M9", 390.8, 65.03],
  ["M9", 396.2, 53.03], ["M9", 396.2, 59.03], ["M9", 396.2, 65.03], ["M9", 401.6, 53.03], ["M9", 401.6, 59.03], ["M9", 401.6, 65.03],
  ["M9", 39.8, 103.03], ["M9", 39.8, 109.03], ["M9", 39.8, 115.03], ["M9", 45.2, 103.03], ["M9", 45.2, 109.03], ["M9", 45.2, 115.03],
  ["M9", 50.6, 103.03], ["M9", 50.6, 109.03], ["M9", 50.6, 115.03], ["M9", 93.8, 103.03], ["M9", 93.8, 109.03], ["M9", 93.8, 115.03],
  ["M9", 99.2, 103.03], ["M9", 99.2, 109.03], ["M9", 99.2, 115.03], ["M9", 104.6, 103.03], ["M9", 104.6, 109.03], ["M9", 104.6, 115.03],
  ["M9", 142.4, 103.03], ["M9", 142.4, 109.03], ["M9", 142.4, 115.03], ["M9", 147.8, 103.03], ["M9", 147.8, 109.03], ["M9", 147.8, 115.03],
  ["M9", 153.2, 103.03], ["M9", 153.2, 109.03], ["M9", 153.2, 115.03], ["M9", 191, 103.03], ["M9", 191, 109.03], ["M9", 191, 115.03],
  ["M9", 196.4, 103.03], ["M9", 196.4, 109.03], ["M9", 196.4, 115.03], ["M9", 201.8, 103.03], ["M9", 201.8, 109.03], ["M9", 201.8, 115.03],
  ["M9", 239.6, 103.03], ["M9", 239.6, 109.03], ["M9", 239.6, 115.03], ["M9", 245, 103.03], ["M9", 245, 109.03], ["M9", 245, 115.03],
  ["M9", 250.4, 103.03], ["M9", 250.4, 109.03], ["M9", 250.4, 115.03], ["M9", 293.6, 103.03], ["M9", 293.6, 109.03], ["M9", 293.6, 115.03],
  ["M9", 299, 103.03], ["M9", 299, 109.03], ["M9", 299, 115.03], ["M9", 304.4, 103.03], ["M9", 304.4, 109.03], ["M9", 304.4, 115.03],
  ["M9", 342.2, 103.03], ["M9", 342.2, 109.03], ["M9", 342.2, 115.03], ["M9", 347.6, 103.03], ["M9", 347.6, 109.03], ["M9", 347.6, 115.03],
  ["M9", 353, 103.03], ["M9", 353, 109.03], ["M9", 353, 115.03], ["M9", 390.8, 103.03], ["M9", 390.8, 109.03], ["M9", 390.8, 115.03],
  ["M9", 396.2, 103.03], ["M9", 396.2, 109.03], ["M9", 396.2, 115.03], ["M9", 401.6, 103.03], ["M9", 401.6, 109.03], ["M9", 401.6, 115.03],
  ["M9", 39.8, 153.03], ["M9", 39.8, 159.03], ["M9", 39.8, 165.03], ["M9", 45.2, 153.03], ["M9", 45.2, 159.03], ["M9", 45.2, 165.03],
  ["M9", 50.6, 153.03], ["M9", 50.6, 159.03], ["M9", 50.6, 165.03], ["M9", 93.8, 153.03], ["M9", 93.8, 159.03], ["M9", 93.8, 165.03],
  ["M9", 99.2, 153.03], ["M9", 99.2, 159.03], ["M9", 99.2, 165.03], ["M9", 104.6, 153.03], ["M9", 104.6, 159.03], ["M9", 104.6, 165.03],
  ["M9", 142.4, 153.03], ["M9", 142.4, 159.03], ["M9", 142.4, 165.03], ["M9", 147.8, 153.03], ["M9", 147.8, 159.03], ["M9", 147.8, 165.03],
  ["M9", 153.2, 153.03], ["M9", 153.2, 159.03], ["M9", 153.2, 165.03], ["M9", 191, 153.03], ["M9", 191, 159.03], ["M9", 191, 165.03],
  ["M9", 196.4, 153.03], ["M9", 196.4, 159.03], ["M9", 196.4, 165.03], ["M9", 201.8, 153.03], ["M9", 201.8, 159.03], ["M9", 201.8, 165.03],
  ["M9", 239.6, 153.03], ["M9", 239.6, 159.03], ["M9", 239.6, 165.03], ["M9", 245, 153.03], ["M9", 245, 159.03], ["M9", 245, 165.03],
  ["M9", 250.4, 153.03], ["M9", 250.4, 159.03], ["M9", 250.4, 165.03], ["M9", 293.6, 153.03], ["M9", 293.6, 159.03], ["M9", 293.6, 165.03],
  ["M9", 299, 153.03], ["M9", 299, 159.03], ["M9", 299, 165.03], ["M9", 304.4, 153.03], ["M9", 304.4, 159.03], ["M9", 304.4, 165.03],
  ["M9", 342.2, 153.03], ["M9", 342.2, 159.03], ["M9", 342.2, 165.03], ["M9", 347.6, 153.03], ["M9", 347.6, 159.03], ["M9", 347.6, 165.03],
  ["M9", 353, 153.03], ["M9", 353, 159.03], ["M9", 353, 165.03], ["M9", 390.8, 153.03], ["M9", 390.8, 159.03], ["M9", 390.8, 165.03],
  ["M9", 396.2, 153.03], ["M9", 396.2, 159.03], ["M9", 396.2, 165.03], ["M9", 401.6, 153.03], ["M9", 401.6, 159.03], ["M9", 401.6, 165.03],
  ["M9", 39.8, 203.03], ["M9", 39.8, 209.03], ["M9", 39.8, 215.03], ["M9", 45.2, 203.03], ["M9", 45.2, 209.03], ["M9", 45.2, 215.03],
  ["M9", 50.6, 203.03], ["M9", 50.6, 209.03], ["M9", 50.6, 215.03], ["M9", 93.8, 203.03], ["M9", 93.8, 209.03], ["M9", 93.8, 215.03],
  ["M9", 99.2, 203.03], ["M9", 99.2, 209.03], ["M9", 99.2, 215.03], ["M9", 104.6, 203.03], ["M9", 104.6, 209.03], ["M9", 104.6, 215.03],
  ["M9", 142.4, 203.03], ["M9", 142.4, 209.03], ["M9", 142.4, 215.03], ["M9", 147.8, 203.03], ["M9", 147.8, 209.03], ["M9", 147.8, 215.03],
  ["M9", 153.2, 203.03], ["M9", 153.2, 209.03], ["M9", 153.2, 215.03], ["M9", 191, 203.03], ["M9", 191, 209.03], ["M9", 191, 215.03],
  ["M9", 196.4, 203.03], ["M9", 196.4, 209.03], ["M9", 196.4, 215.03], ["M9", 201.8, 203.03], ["M9", 201.8, 209.03], ["M9", 201.8, 215.03],
  ["M9", 239.6, 203.03], ["M9", 239.6, 209.03], ["M9", 239.6, 215.03], ["M9", 245, 203.03], ["M9", 245, 209.03], ["M9", 245, 215.03],
  ["M9", 250.4, 203.03], ["M9", 250.4, 209.03], ["M9", 250.4, 215.03], ["M9", 293.6, 203.03], ["M9", 293.6, 209.03], ["M9", 293.6, 215.03],
  ["M9", 299, 203.03], ["M9", 299, 209.03], ["M9", 299, 215.03], ["M9", 304.4, 203.03], ["M9", 304.4, 209.03], ["M9", 304.4, 215.03],
  ["M9", 342.2, 203.03], ["M9", 342.2, 209.03], ["M9", 342.2, 215.03], ["M9", 347.6, 203.03], ["M9", 347.6, 209.03], ["M9", 347.6, 215.03],
  ["M9", 353, 203.03], ["M9", 353, 209.03], ["M9", 353, 215.03], ["M9", 390.8, 203.03], ["M9", 390.8, 209.03], ["M9", 390.8, 215.03],
  ["M9", 396.2, 203.03], ["M9", 396.2, 209.03], ["M9", 396.2, 215.03], ["M9", 401.6, 203.03], ["M9", 401.6, 209.03], ["M9", 401.6, 215.03],
  ["M9", 39.8, 253.03], ["M9", 39.8, 259.03], ["M9", 39.8, 265.03], ["M9", 45.2, 253.03], ["M9", 45.2, 259.03], ["M9", 45.2, 265.03],
  ["M9", 50.6, 253.03], ["M9", 50.6, 259.03], ["M9", 50.6, 265.03], ["M9", 93.8, 253.03], ["M9", 93.8, 259.03], ["M9", 93.8, 265.03],
  ["M9", 99.2, 253.03], ["M9", 99.2, 259.03], ["M9", 99.2, 265.03], ["M9", 104.6, 253.03], ["M9", 104.6, 259.03], ["M9", 104.6, 265.03],
  ["M9", 142.4, 253.03], ["M9", 142.4, 259.03], ["M9", 142.4, 265.03], ["M9", 147.8, 253.03], ["M9", 147.8, 259.03], ["M9", 147.8, 265.03],
  ["M9", 153.2, 253.03], ["M9", 153.2, 259.03], ["M9", 153.2, 265.03], ["M9", 191, 253.03], ["M9", 191, 259.03], ["M9", 191, 265.03],
  ["M9", 196.4, 253.03], ["M9", 196.4, 259.03], ["M9", 196.4, 265.03], ["M9", 201.8, 253.03], ["M9", 201.8, 259.03], ["M9", 201.8, 265.03],
  ["M9", 239.6, 253.03], ["M9", 239.6, 259.03], ["M9", 239.6, 265.03], ["M9", 245, 253.03], ["M9", 245, 259.03], ["M9", 245, 265.03],
  ["M9", 250.4, 253.03], ["M9", 250.4, 259.03], ["M9", 250.4, 265.03], ["M9", 293.6, 253.03], ["M9", 293.6, 259.03], ["M9", 293.6, 265.03],
  ["M9", 299, 253.03], ["M9", 299, 259.03], ["M9", 299, 265.03], ["M9", 304.4, 253.03], ["M9", 304.4, 259.03], ["M9", 304.4, 265.03],
  ["M9", 342.2, 253.03], ["M9", 342.2, 259.03], ["M9", 342.2, 265.03], ["M9", 347.6, 253.03], ["M9", 347.6, 259.03], ["M9", 347.6, 265.03],
  ["M9", 353, 253.03], ["M9", 353, 259.03], ["M9", 353, 265.03], ["M9", 390.8, 253.03], ["M9", 390.8, 259.03], ["M9", 390.8, 265.03],
  ["M9", 396.2, 253.03], ["M9", 396.2, 259.03], ["M9", 396.2, 265.03], ["M9", 401.6, 253.03], ["M9", 401.6, 259.03], ["M9", 401.6, 265.03],
]
# END POWER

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
