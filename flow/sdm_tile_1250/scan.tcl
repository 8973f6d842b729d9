source $::env(FLOW_DIR)/../sdm_tile/scan.tcl
