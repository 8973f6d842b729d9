# Cells by threshold flavour, from the kit's name suffixes (_L, _SL, _R); taps and fill aside.
proc count_flavours {} {
  set counts [dict create total 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr counts $flavour
    dict incr counts total
  }
  return $counts
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

proc append_report {file command} {
  with_output_to_variable text {
    uplevel #0 $command
  }
  set channel [open $file a]
  puts -nonewline $channel $text
  close $channel
}

proc report_stage {name} {
  set file $::env(REPORTS_DIR)/$name.rpt
  set counts [count_flavours]
  set total [dict get $counts total]
  set channel [open $file w]
  puts $channel "stage $name"
  puts $channel [format "utilization %.2f %%" [core_utilization]]
  dict for {flavour count} $counts {
    if {$flavour ne "total"} {
      puts $channel [format "cells %s %d (%.1f %%)" $flavour $count [expr {100.0 * $count / $total}]]
    }
  }
  puts $channel "cells total $total"
  close $channel
  append_report $file {report_design_area}
  append_report $file {report_worst_slack -max}
  append_report $file {report_tns}
  append_report $file {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
  append_report $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# A clock tree for this session only, which is not saved. Placement is timed with it, so that
# its insertion and skew stand in place of an ideal clock. The constraints are read again once
# it is built, which puts the port budgets on the registers' mean arrival.
proc build_trial_clock_tree {} {
  clock_tree_synthesis -buf_list $::clock_buffers -root_buf [lindex $::clock_buffers end]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

proc report_clock_estimate {name} {
  set file $::env(REPORTS_DIR)/$name.rpt
  set channel [open $file w]
  puts $channel "stage $name: placed, trial clock tree, clocks propagated"
  close $channel
  append_report $file {report_clock_latency}
  append_report $file {report_clock_skew}
  append_report $file {report_worst_slack -max}
  append_report $file {report_worst_slack -min}
  append_report $file {report_tns}
  append_report $file {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}}
  append_report $file {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded}
}

# Setup and hold at each corner of the session, one line a corner.
proc report_corner_slacks {file} {
  set channel [open $file a]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    puts $channel [format "corner %s setup WNS %.2f TNS %.2f hold WNS %.2f TNS %.2f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $channel
}

# Markers in a report of the router's checker, one "violation type" line each. A report that
# was not written fails the step.
proc count_markers {file} {
  if {![file exists $file]} {
    error "no checker report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
