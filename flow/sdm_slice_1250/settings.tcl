# Release 2.0 keeps release 1.x's floorplan, fences, grid, pins, scan chains and clock
# structure, and changes only what the 800 ps clock needs below.
source $::env(FLOW_DIR)/../sdm_slice/settings.tcl
