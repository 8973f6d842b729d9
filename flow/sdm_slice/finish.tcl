source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
set ::clock_tree_built 1
load_stage 7_route
read_constraints
run_hook plain_timing
set_extraction_rules_file $extraction_rules

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc $reports/8_final_drc.rpt
set markers [count_markers $reports/8_final_drc.rpt]
puts "router markers: $markers"
set wiring [check_wiring]
puts "wiring faults: $wiring"
if {$markers > 0 || $wiring > 0} {
  error "final layout has $markers router markers and $wiring wiring faults"
}

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches from the database.
write_db $results/8_final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $results/final.v

# PARASITICS
# The port budgets follow the registers' mean clock arrival, which is taken again on the extracted
# clock wires, as sign-off takes it. Read before the SPEF, it took the mean without wires and
# counted the core inputs from 11.7 ps too early.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef
read_constraints
write_sdc $results/final.sdc

report_stage 8_final
report_corner_slacks $reports/8_final.rpt
append_report $reports/8_final.rpt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
set balance $reports/8_final_clock.rpt
file delete $balance
report_slice_clocks $balance
