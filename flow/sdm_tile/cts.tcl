source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
load_stage 5_place
read_constraints

# GATED BRANCHES
set buffered [buffer_gated_branches $clock_gate_cells $gated_branch_registers $gated_branch_buffer]
puts "gated branches buffered: $buffered"
detailed_placement

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_skew $clock_max_skew -no_gate_clones
report_cts -out_file $reports/6_cts_tree.rpt

# The port budgets move to the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set balance $reports/6_cts_clock.rpt
file delete $balance
append_report $balance {puts "before repair"}
report_clock_balance $balance core_clk $clock_gate_cells

# REPAIR
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 6_cts
append_report $balance {puts "after repair"}
report_clock_balance $balance core_clk $clock_gate_cells
report_stage 6_cts
report_corner_slacks $reports/6_cts.rpt
append_report $reports/6_cts.rpt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
