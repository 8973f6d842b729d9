source $::env(FLOW_DIR)/../sdm_slice/finish.tcl
