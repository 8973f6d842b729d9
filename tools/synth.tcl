# LIBRARIES
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# SOURCES
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the RTL keeps its own flop and its polarity, so the equivalence and RTL
# checks pair them by name, and no register is dropped for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(NUM_CORES)

# LAYOUT ESTIMATE
# Port budgets count from the registers' mean clock arrival (the SDC's reference pin once the
# tree is built), so the tree adds no time at the ports. The extra 5% derate is kept for what
# placement and the scan flops' slower D input take from the paths.
set_layout_estimate -figures {latency 0 derate 0.05}

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# PORT MARGINS
# The estimate's derate lengthens only the paths between registers, so the paths from and to
# ports get a margin of the same 5% of the fastest period, or layout finds them short.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
set port_margin [expr {0.05 * $period}]
set_path_margin -setup $port_margin -from [all_inputs -no_clocks]
set_path_margin -setup $port_margin -to [all_outputs]

# The clock tree reaches the clock gates about 60 ps before the registers' mean arrival, from
# which the port budgets count (trial tree of the first placement). Their enables come from
# ports and get that on top, because the estimate puts no tree before the gates.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set_path_margin -setup [expr {$port_margin + 60}] -from [all_inputs -no_clocks] -to $gate_enables

# BUILD
synthesize -effort high -stages $::env(RESULTS_DIR)/1_synth_stages
report_results > $::env(REPORTS_DIR)/1_synth_results.rpt
report_estimate > $::env(REPORTS_DIR)/1_synth_estimate.rpt
report_cell_usage > $::env(REPORTS_DIR)/1_synth_cells.rpt
write_netlist $::env(RESULTS_DIR)/1_synth.v
