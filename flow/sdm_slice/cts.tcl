source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
load_stage 5_place
read_constraints
run_hook slice_repair

# TABLE READ CLOCKS
# The tree builder would give the macros' rclk pins a tree of their own, which reached them
# about 150 ps after the registers. They are taken off core_clk here and joined to the register
# tree's nearest leaf afterwards, so that they share the registers' arrival. The write clocks
# come from the clock gates, which are sinks of the axi_clk tree.
set read_clocks [detach_pins $macro_cell $macro_read_clock]
puts "table read clocks detached: [llength $read_clocks]"

# CLOCK TREES
# The tile's clock pin carries its own tree as insertion delay in the tile's views, and the
# builder balances the tile's registers, not its pin, against the top's.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_skew $clock_max_skew -no_gate_clones
report_cts -out_file $reports/6_cts_tree.rpt
attach_to_leaves $read_clocks core_clk

# The port budgets move to the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints

# ROOT DELAY
# The register port's tree has a hundred registers and came out about 230 ps shorter than the
# core tree, which its paths to and from the configuration registers cannot absorb. Buffers of
# the tree's own kind go at its root until the means meet at SS, so that FF follows by the same
# cells.
set root_buffers [delay_clock_root axi_clk core_clk slow $root_delay_cell $root_delay_tolerance]
puts "axi_clk root delay: $root_buffers buffers"
detailed_placement
estimate_parasitics -placement
set balance $reports/6_cts_clock.rpt
file delete $balance
append_report $balance {puts "before repair"}
report_slice_clocks $balance

# REPAIR
# Hold is repaired at both corners with the margin that the tile keeps, since tile outputs
# reach the spine registers through two merges and the table bus reaches the tiles through
# buffers alone.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

save_stage 6_cts
append_report $balance {puts "after repair"}
report_slice_clocks $balance
report_stage 6_cts
report_corner_slacks $reports/6_cts.rpt
append_report $reports/6_cts.rpt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
