# SETTINGS
source $::env(FLOW_DIR)/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
# One corner from LIB_FILES, or the slow and fast corners where FAST_LIB_FILES is given too.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
set_thread_count $::env(NUM_CORES)

proc run_hook {name} {
  set script [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $script]} {
    source $script
  }
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
}

# Constraints, wire values and the settings that the database does not keep.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_layer_ranges
  }
  run_hook constraints
}

proc set_layer_ranges {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
