source $::env(FLOW_DIR)/../sdm_slice/scan.tcl
