source $::env(FLOW_DIR)/../sdm_slice/cts.tcl
