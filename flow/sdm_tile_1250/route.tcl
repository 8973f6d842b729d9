source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
set ::clock_tree_built 1
load_stage 6_cts
read_constraints
set_extraction_rules_file $extraction_rules

# PORT BUFFERS
# Sign-off asks for a buffer between every port and the logic. At 800 ps the repair on global
# routes took the input buffer of cfg_wstrb[0] away, so each port's buffer is kept from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "port buffers kept: $kept"

# GLOBAL ROUTE
# The router writes its congestion report only when gcell edges are left over their reduced
# capacity, and it goes on where they still have free tracks, so the step stops here instead.
proc check_overflow {file} {
  set edges [expr {[file exists $file] ? [count_markers $file] : 0}]
  puts "global route overflow: $edges gcell edges over capacity"
  if {$edges > 0} {
    error "global routing left $edges gcell edges over capacity ($file): not starting detailed routing"
  }
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
file delete $reports/7_route_congestion.rpt $reports/7_route_congestion_repaired.rpt
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose
check_overflow $reports/7_route_congestion.rpt
estimate_parasitics -global_routing
set global_report $reports/7_global_route.rpt
file delete $global_report
append_report $global_report {puts "global route, before repair"}
report_corner_slacks $global_report

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_repaired.rpt
check_overflow $reports/7_route_congestion_repaired.rpt
estimate_parasitics -global_routing
append_report $global_report {puts "global route, after repair"}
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
append_report $reports/7_route.rpt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
