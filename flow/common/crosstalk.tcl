source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
set ::clock_tree_built 1
load_stage 8_final
read_spef $results/final.spef
read_constraints

# CROSSTALK ESTIMATE
# The final timing again, with the delay that switching neighbours add to the routed wires
# (hook crosstalk_estimate). Sign-off does not model crosstalk, so this is an estimate only.
set hook [file join $::env(HOOK_DIR) crosstalk_estimate.tcl]
if {![file exists $hook]} {
  error "no crosstalk hook $hook"
}
run_hook crosstalk_estimate

set report $reports/8_final_crosstalk.rpt
file delete $report
report_corner_slacks $report
append_report $report {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded}
append_report $report {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded}
