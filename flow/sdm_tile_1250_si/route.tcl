source $::env(FLOW_DIR)/../sdm_tile_1250/route.tcl
