source $::env(FLOW_DIR)/../sdm_slice/pdn.tcl
