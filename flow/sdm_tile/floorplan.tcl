source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
load_netlist $results/1_synth.v
read_constraints

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layer_ranges

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
set_io_pin_constraint -direction input -region $pin_edge:*
set_io_pin_constraint -direction output -region $pin_edge:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage 2_floorplan
report_stage 2_floorplan
