source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
set ::clock_tree_built 1
load_stage 7_route
read_constraints
set_extraction_rules_file $extraction_rules
set report $reports/7_route_si_timing.rpt
file delete $report

# NAMED NETS
# The nets that drive a pin of a path to an end that misses hold with the neighbours' term and
# whose name matches cured_ends. The repair may change only these; the others are kept during it.
proc named_nets {} {
  set named [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -slack_max $::hold_margin] {
    if {![regexp $::cured_ends [get_full_name [get_property $end endpoint]]]} {
      continue
    }
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        foreach net [get_nets -quiet -of_objects $pin] {
          dict set named [get_full_name $net] 1
        }
      }
    }
  }
  return $named
}

# HOLD REPAIR WITH THE NEIGHBOURS' TERM
if {$routed_repair} {
  run_hook routed_repair
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  append_report $report {puts "routed, neighbours' term on, before repair"}
  report_corner_slacks $report
  set named [named_nets]
  set kept {}
  foreach net [get_nets *] {
    if {![dict exists $named [get_full_name $net]] && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
      lappend kept $net
    }
  }
  set_dont_touch $kept
  append_report $report [list puts "named nets: [dict size $named], kept: [llength $kept]"]
  repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -skip_design -skip_layers \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
  unset_dont_touch $kept
  append_report $report {puts "after repair"}
  report_corner_slacks $report
}

detailed_route -check_only -output_drc $reports/7_route_si_drc.rpt
set markers [count_markers $reports/7_route_si_drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  error "$markers router markers left after release 2.1's routed repair"
}
check_placement

save_stage 7_route
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage 7_route_si
report_corner_slacks $reports/7_route_si.rpt
