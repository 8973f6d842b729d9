source $::env(FLOW_DIR)/../sdm_slice/floorplan.tcl
