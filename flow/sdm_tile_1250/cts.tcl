source $::env(FLOW_DIR)/../sdm_tile/cts.tcl
