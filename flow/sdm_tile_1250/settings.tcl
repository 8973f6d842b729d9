# Release 2.0 keeps release 1.x's floorplan, grid, pins, scan and stage settings, and changes
# only what the 800 ps clock needs below.
source $::env(FLOW_DIR)/../sdm_tile/settings.tcl

# PLACEMENT
set place_repair_dont_use {*_ASAP7_75t_SL}
