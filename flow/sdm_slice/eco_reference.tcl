source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
load_netlist $::env(ECO_START_NETLIST)

# The reference of the ECO's equivalence check is release 1.0's synthesized netlist with the
# layout's edit, so that every quantizer cell that the layout kept is compared with itself.
set flops [eco_output_flops {u_output_stage.out_llr*}]
if {[llength $flops] != 96} {
  error "found [llength $flops] output flops, not 96"
}
set changes [eco_replace_hold_gates $flops QN D]
set freed {}
foreach change $changes {
  lappend freed {*}[dict get $change freed]
}
lassign [eco_sweep [lsort -unique $freed]] removed touched

set replaced {}
foreach change $changes {
  dict incr replaced "[dict get $change old_master] to [dict get $change new_master]"
}
puts "replaced hold gates: [llength $changes]"
dict for {kind count} $replaced {
  puts "  $kind: $count"
}
puts "removed cells that drove nothing: [llength $removed]"
write_verilog $results/1_synth.v
