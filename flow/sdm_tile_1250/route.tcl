source $::env(FLOW_DIR)/../sdm_tile/route.tcl
