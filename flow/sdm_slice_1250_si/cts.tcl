source $::env(FLOW_DIR)/../sdm_slice_1250/cts.tcl
