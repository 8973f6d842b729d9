source $::env(FLOW_DIR)/../sdm_slice/route.tcl
