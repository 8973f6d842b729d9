source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
set ::clock_tree_built 1
load_stage 8_final
read_constraints
read_spef $results/final.spef

# VIEWS
# Each corner is written in a session of its own, because with several corners loaded the
# fast view takes the slow corner's clock to output. The constraints leave out the port
# drivers (BLOCK_VIEW), or the driver on core_clk would be counted into every arc of the view.
set views $results/views
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
# The abstract gets an ORIGIN line, which the writer leaves out and readers of a hand-off LEF
# may expect.
if {$corner eq "ss"} {
  set lef $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*ORIGIN } $text]} {
    set text [regsub {(\n\s*)(FOREIGN [^\n]*\n)} $text "\\1ORIGIN 0 0 ;\\1\\2"]
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}

set report $reports/9_views_$corner.rpt
file delete $report
report_clock_balance $report core_clk $clock_gate_cells
report_corner_slacks $report
