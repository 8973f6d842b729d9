source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
set ::clock_tree_built 1
load_stage 6_cts
read_constraints
set_extraction_rules_file $extraction_rules

# The router writes its congestion report only when gcell edges are left over their reduced
# capacity, so the step counts its entries. The first route only reports them, since repair
# moves cells and rebuffers nets before the route that detailed routing starts from, and the
# step stops after that one on more edges over capacity than route_overflow_limit.
proc check_overflow {file {stop 1}} {
  set edges [expr {[file exists $file] ? [count_markers $file] : 0}]
  puts "global route overflow: $edges gcell edges over capacity"
  if {$edges > $::route_overflow_limit && $stop} {
    error "global routing left $edges gcell edges over capacity ($file): not starting detailed routing"
  }
}

proc count_hold_buffers {} {
  llength [lmap inst [[ord::get_db_block] getInsts] { expr {[string match hold* [$inst getName]] ? 1 : [continue]} }]
}

# GLOBAL ROUTE
dict for {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/7_route_congestion.rpt $reports/7_route_congestion_repaired.rpt
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose
check_overflow $reports/7_route_congestion.rpt 0
estimate_parasitics -global_routing
set global_report $reports/7_global_route.rpt
file delete $global_report
append_report $global_report {puts "global route, before repair"}
report_corner_slacks $global_report

# REPAIR ON GLOBAL ROUTES
set hold_before [count_hold_buffers]
global_route -start_incremental
repair_design
# Setup repair changes only the cells of failing paths, and keeps the hold buffers of the tree
# step. Left free, it resized 7,878 cells for area, took out 4,307 hold buffers or made them
# faster, and hold repair then put in 3,600 to 4,700, which overflowed the spines again.
repair_timing -setup -setup_margin 0 -skip_buffer_removal -few_cells
# Only ends that miss hold get cells here. Without -hold_missed_only the repair padded 3,275
# ends that met hold, for 9 that missed it, and global routing overflowed again.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_repaired.rpt
check_overflow $reports/7_route_congestion_repaired.rpt
estimate_parasitics -global_routing
append_report $global_report {puts "global route, after repair"}
append_report $global_report {puts "hold buffers: [count_hold_buffers] ([expr {[count_hold_buffers] - $::hold_before}] on global routes)"}
report_corner_slacks $global_report
append_report $global_report {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}

set setup_wns [worst_slack -max]
if {$setup_wns < $route_start_wns} {
  error "setup misses by [format %.1f [expr {-$setup_wns}]] ps on global routes, past $route_start_wns ps: not starting detailed routing"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_time_limit $route_time_limit -output_drc $reports/7_route_drc.rpt -verbose 1
puts "router markers after detailed route: [count_markers $reports/7_route_drc.rpt]"

# REPAIR ON EXTRACTED WIRES
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check can only come out clean.
set antennas [check_antennas -report_file $reports/7_route_antennas.rpt]
puts "antenna violations: $antennas"

detailed_route -check_only -output_drc $reports/7_route_drc_final.rpt
set markers [count_markers $reports/7_route_drc_final.rpt]
puts "router markers after repair: $markers"
if {$markers > 0} {
  error "$markers router markers left after detailed routing"
}
check_placement

save_stage 7_route
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage 7_route
report_corner_slacks $reports/7_route.rpt
append_report $reports/7_route.rpt {puts "hold buffers: [count_hold_buffers]"}
append_report $reports/7_route.rpt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
set balance $reports/7_route_clock.rpt
file delete $balance
report_slice_clocks $balance
