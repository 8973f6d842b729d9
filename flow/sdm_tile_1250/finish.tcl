source $::env(FLOW_DIR)/../sdm_tile/finish.tcl
