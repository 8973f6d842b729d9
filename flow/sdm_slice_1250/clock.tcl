source $::env(FLOW_DIR)/../sdm_slice/clock.tcl
