source $::env(FLOW_DIR)/../sdm_slice_1250/measure_clock.tcl
