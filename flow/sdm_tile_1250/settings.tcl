# Release 2.0 keeps release 1.x's floorplan, grid, pins, scan and stage settings, and changes
# only what the 800 ps clock needs below.
source $::env(FLOW_DIR)/../sdm_tile/settings.tcl

# PLACEMENT
# Repair before the clock tree sizes and buffers in LVT. With release 1.x's margin of 30 ps it
# sized the tile to 62.4% after routing, over the 62% that leaves rows for an ECO's buffers;
# 25 ps ends at 61.4% with 24.8% of the cells in SLVT.
set place_repair_dont_use {*_ASAP7_75t_SL}
set place_setup_margin 25
