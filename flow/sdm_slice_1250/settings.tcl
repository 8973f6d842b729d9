# Release 2.0 keeps release 1.x's floorplan, fences, grid, pins, scan chains, clock structure and
# stage settings unchanged: the 800 ps clock is closed by its own synthesis margin, which
# flow/sdm_slice_1250/slice.mk sets, and by the sizing and Vt of the layout's repair.
source $::env(FLOW_DIR)/../sdm_slice/settings.tcl
