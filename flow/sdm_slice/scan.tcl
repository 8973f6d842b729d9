source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/scan.tcl
load_stage 3_pdn
read_constraints

# SCAN FLOPS
# Swapped before placement, so that placement and its timing see the scan flops' size and
# their slower D input.
set swapped [swap_scan_flops $scan_map $scan_enable]
puts "scan flops: $swapped"

save_stage 4_scan
report_stage 4_scan
