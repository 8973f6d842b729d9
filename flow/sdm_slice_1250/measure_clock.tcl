source $::env(FLOW_DIR)/../sdm_slice/measure_clock.tcl
