source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/scan.tcl
load_stage 4_scan
read_constraints

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_routability_target \
  -density $place_density

# SCAN CHAINS
# Stitched by place once the flops have one, so that the chains follow the placement.
set lengths [stitch_scan_chains $scan_chains $scan_band_height]
puts "scan chains: $lengths"

# REPAIR
# Repair before the clock tree keeps to LVT. Given SLVT here, it swapped a third of the cells to
# reach its margin on placement wires, past the limit of 28%. SLVT comes in from the clock
# tree's repair on, where the paths are known better.
estimate_parasitics -placement
set_dont_use $place_repair_dont_use
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
unset_dont_use $place_repair_dont_use
set_dont_use $::env(DONT_USE_CELLS)

save_stage 5_place
write_verilog -remove_cells [list $tap_cell] $results/5_place.v
report_stage 5_place

# TIMING WITH A TRIAL CLOCK TREE
build_trial_clock_tree
report_clock_estimate 5_place_clock
