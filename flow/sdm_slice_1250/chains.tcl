source $::env(FLOW_DIR)/../sdm_slice/chains.tcl
