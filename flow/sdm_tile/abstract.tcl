source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
load_stage 5_place
read_constraints

# VIEWS
# The timing view holds the trial tree's insertion delay, so the top can balance its own tree
# to it. It is written from the constraints without drivers (BLOCK_VIEW), with one corner read.
build_trial_clock_tree
set views $results/views
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
report_clock_estimate 6_abstract_$corner
