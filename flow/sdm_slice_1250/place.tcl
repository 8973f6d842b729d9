source $::env(FLOW_DIR)/../sdm_slice/place.tcl
