# Release 2.1 keeps release 2.0's floorplan, grid, pins, scan chains, clock structure and stage
# settings, and adds only the rules for crosstalk below.
source $::env(FLOW_DIR)/../sdm_tile_1250/settings.tcl
