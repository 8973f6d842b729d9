source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
set ::clock_tree_built 1
load_stage 7_route
read_constraints
set_extraction_rules_file $extraction_rules

# THRESHOLD FLAVOURS
# SLVT cells with the most setup slack at their outputs become LVT (settings: slvt_share_aim),
# timed on the extracted wires, which the timer takes from a SPEF. A batch that lowers the
# worst setup slack below zero or below its value before the step is undone, and the step
# stops there.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/8_final_flavours.spef
read_spef $results/8_final_flavours.spef
set flavours [count_flavours]
set excess [expr {[dict get $flavours SL] - int($slvt_share_aim * [dict get $flavours total])}]
puts [format "SLVT before: %d of %d cells (%.2f%%), %d to swap" [dict get $flavours SL] \
  [dict get $flavours total] [expr {100.0 * [dict get $flavours SL] / [dict get $flavours total]}] $excess]
set candidates {}
if {$excess > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] || [$inst isDoNotTouch]} continue
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    set slack ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {$value ne "" && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
    if {$slack ne "" && $slack >= $vt_swap_min_slack} {
      lappend candidates [list [$inst getName] $twin $slack]
    }
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts "SLVT cells with at least $vt_swap_min_slack ps of setup slack: [llength $candidates]"
set wns_before [worst_slack -max]
set swapped 0
while {$swapped < $excess && $swapped < [llength $candidates]} {
  set batch [lrange $candidates $swapped [expr {min($swapped + $vt_swap_batch, $excess) - 1}]]
  set undo {}
  foreach candidate $batch {
    lassign $candidate name twin
    set inst [[ord::get_db_block] findInst $name]
    lappend undo $name [[$inst getMaster] getName]
    replace_cell [get_cells $name] $twin
  }
  if {[worst_slack -max] < min($wns_before, 0.0)} {
    foreach {name master} $undo {
      replace_cell [get_cells $name] $master
    }
    puts "batch of [llength $batch] undone: worst setup slack fell to [format %.1f [worst_slack -max]] ps"
    break
  }
  incr swapped [llength $batch]
}
set flavours [count_flavours]
puts [format "SLVT after: %d of %d cells (%.2f%%), %d swapped; worst setup slack %.1f ps before, %.1f ps after" \
  [dict get $flavours SL] [dict get $flavours total] \
  [expr {100.0 * [dict get $flavours SL] / [dict get $flavours total]}] $swapped $wns_before [worst_slack -max]]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc $reports/8_final_drc.rpt
set markers [count_markers $reports/8_final_drc.rpt]
puts "router markers: $markers"
set wiring [check_wiring]
puts "wiring faults: $wiring"
if {$markers > 0 || $wiring > 0} {
  error "final layout has $markers router markers and $wiring wiring faults"
}

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches from the database.
write_db $results/8_final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $results/final.v

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef
write_sdc $results/final.sdc

report_stage 8_final
report_corner_slacks $reports/8_final.rpt
append_report $reports/8_final.rpt {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
set balance $reports/8_final_clock.rpt
file delete $balance
report_slice_clocks $balance
