source $::env(FLOW_DIR)/../sdm_tile/pdn.tcl
