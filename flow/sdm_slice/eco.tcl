source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START_DB)
read_constraints
run_hook plain_timing
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]
set record $reports/eco.rpt
file delete $record

proc record {text} {
  set channel [open $::record a]
  puts $channel $text
  close $channel
  puts $text
}

# Worst setup and hold slack into the output register's D pins, at each corner.
proc output_register_slacks {flops} {
  set pins [lmap flop $flops { sta::find_pin "[$flop getName]/D" }]
  set slacks {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to $pins -path_delay $delay -scene $corner -group_path_count 1] 0]
      dict set slacks $corner $kind [get_property $path slack]
    }
  }
  return $slacks
}

proc routed_length {nets} {
  set total 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      incr total [$wire getLength]
    }
  }
  return [expr {$total / double([$::block getDbUnitsPerMicron])}]
}

proc signal_nets {} {
  lmap net [$::block getNets] { expr {[$net isSpecial] || [$net getSigType] ne "SIGNAL" ? [continue] : $net} }
}

proc logic_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# BEFORE
# Release 1.0's routed top with its extracted parasitics.
set flops [eco_output_flops {u_output_stage.out_llr*}]
if {[llength $flops] != 96} {
  error "found [llength $flops] output flops, not 96"
}
read_spef $::env(ECO_START_SPEF)
set slacks_before [output_register_slacks $flops]
set cells_before [logic_cells]
set length_before [routed_length [signal_nets]]
record "release 1.0: $cells_before logic cells, [format %.1f $length_before] um of signal wire"
dict for {corner slacks} $slacks_before {
  record [format "release 1.0: output register %s setup %.1f ps hold %.1f ps" $corner \
    [dict get $slacks setup] [dict get $slacks hold]]
}

# EDIT
global_route -start_incremental
set changes [eco_replace_hold_gates $flops QN D]
set freed {}
set nets {}
foreach change $changes {
  lappend freed {*}[dict get $change freed]
  lappend nets {*}[dict get $change nets]
}
lassign [eco_sweep [lsort -unique $freed]] removed touched
set nets [lsort -unique [concat $nets $touched]]

# PLACEMENT
# Each new gate takes the place of the gate it replaces, which lies beside its flop. It is
# narrower, so it fits without moving any other cell, and the rest of the old site is filled.
set replaced {}
foreach change $changes {
  set gate [$block findInst [dict get $change new]]
  lassign [dict get $change origin] x y
  $gate setOrient [dict get $change orient]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict incr replaced "[dict get $change old_master] to [dict get $change new_master]"
}
set channel [open $reports/eco_cells.rpt w]
foreach change $changes {
  puts $channel [format "%-44s %-24s %-20s %-22s %-18s" [dict get $change flop] [dict get $change old] \
    [dict get $change old_master] [dict get $change new] [dict get $change new_master]]
}
foreach cell $removed {
  puts $channel [format "%-44s %-24s %-20s" removed {*}$cell]
}
close $channel
record "replaced hold gates: [llength $changes]"
dict for {kind count} $replaced {
  record "  $kind: $count"
}
record "removed cells that drove nothing: [llength $removed]"
foreach master [lsort -unique [lmap cell $removed { lindex $cell 1 }]] {
  record "  $master: [llength [lsearch -all -index 1 $removed $master]]"
}
record "nets rerouted: [llength $nets]"

# Fill under a new gate goes, and the gaps are filled again after routing. Gates and fill are
# matched row by row.
set new_boxes {}
foreach change $changes {
  set box [[$block findInst [dict get $change new]] getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set fill [$inst getBBox]
  if {![dict exists $new_boxes [$fill yMin]]} {
    continue
  }
  foreach span [dict get $new_boxes [$fill yMin]] {
    lassign $span x_min x_max
    if {[$fill xMin] < $x_max && [$fill xMax] > $x_min} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
record "fill cells removed under new gates: $fill_removed"
check_placement

# ROUTING
# Only the nets whose pins changed lose their wires, and the router joins them again.
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
dict for {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_time_limit $route_time_limit -output_drc $reports/eco_route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set markers [count_markers $reports/eco_final_drc.rpt]
set wiring [check_wiring]
record "router markers: $markers, wiring faults: $wiring"
if {$markers > 0 || $wiring > 0} {
  error "ECO layout has $markers router markers and $wiring wiring faults"
}

# DATABASE, DEF AND NETLIST
write_db $results/8_final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $results/final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef
read_constraints
write_sdc $results/final.sdc

set slacks_after [output_register_slacks $flops]
set cells_after [logic_cells]
set length_after [routed_length [signal_nets]]
record "release 1.1: $cells_after logic cells, [format %.1f $length_after] um of signal wire"
dict for {corner slacks} $slacks_after {
  record [format "release 1.1: output register %s setup %.1f ps hold %.1f ps" $corner \
    [dict get $slacks setup] [dict get $slacks hold]]
}
report_stage 8_final
report_corner_slacks $record
append_report $reports/8_final.rpt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
