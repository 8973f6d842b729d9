source $::env(FLOW_DIR)/../sdm_tile/views.tcl
