source $::env(FLOW_DIR)/../sdm_tile/floorplan.tcl
