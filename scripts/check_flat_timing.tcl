# TARGETS
# Slack in ps at each corner, with both levels' netlists and parasitics read into one flat
# session. Skew across the hierarchy is the spread of clock arrivals over every register of
# the tiles and the top, within 100 ps by the specification. At the tile boundary, over the
# registers that launch or capture res_data and tbl_data, the same limit holds, and the design
# aim of 30 ps is reported beside it without failing the check.
set least_setup_slack 0.0
set least_hold_slack 0.0
set most_skew 100.0
set boundary_skew_aim 30.0
set boundary_ports {res_data tbl_data cfg_rdata cfg_wdata}
set skew_ports {res_data tbl_data}

set corner $::env(CHECK_CORNER)
set top $::env(DESIGN_NAME)
set top_netlist $::env(CHECK_TOP_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set block [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]
set inputs [list $top_netlist $::env(SDC_FILE)]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
if {$block ne ""} {
  lappend inputs $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL inputs: no $file"
    exit 1
  }
}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# NETLISTS
# The top links the block's own netlist under each of its instances, so the hierarchy is kept
# and each instance takes the block's parasitics at its own path. The script runs in OpenSTA
# (sta): OpenROAD's hierarchical link left the nets on the blocks' output ports without the
# blocks' parasitics (3,489 drivers), since the top's parasitics of the same net replaced them.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$block ne ""} {
  read_verilog $::env(CHECK_BLOCK_NETLIST)
}
read_verilog $top_netlist
link_design $top

# The hierarchical link gives each instance after the first a module of its own, named after
# the block and the instance.
set instances {}
if {$block ne ""} {
  foreach cell [get_cells *] {
    set module [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical] && ($module eq $block || [string match "${block}_*" $module])} {
      lappend instances $cell
    }
  }
  if {![llength $instances]} {
    puts "FAIL inputs: no instance of $block in $top"
    exit 1
  }
}
puts "flat $top at $corner: [llength $instances] instances of [expr {$block eq "" ? "no block" : $block}]"

# PARASITICS
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach cell $instances {
  read_spef -path [get_full_name $cell] $::env(CHECK_BLOCK_SPEF)
}
# An output pin that drives no net (such as the unused carry of a full adder) has no wire to
# annotate; it is counted apart, and every other driver must have parasitics.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL parasitics: no annotation report"
  exit 1
}
set unannotated 0
set unconnected 0
set lines [split $annotation "\n"]
set start [lsearch -regexp $lines {Found \d+ unannotated drivers}]
foreach line [lrange $lines [expr {$start + 1}] [expr {$start + $listed}]] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "FAIL parasitics: unannotated driver $name not found"
    exit 1
  }
  # OpenSTA gives the null object as the net of an unconnected pin. A net that reaches no load
  # has no wire either, since the router leaves a net of one pin alone.
  set nets [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $nets] && $nets ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unconnected
  } else {
    incr unannotated
    if {$unannotated <= 5} {
      puts "unannotated driver: $name"
    }
  }
}
if {$top_spef ne ""} {
  verdict parasitics [expr {$unannotated == 0}] \
    "$unannotated drivers without parasitics ($unconnected output pins drive no load)"
} else {
  puts "NOTE parasitics: none read for $top, whose wires count as ideal; $unannotated drivers without parasitics"
}

# CONSTRAINTS
# The functional mode, with the clocks propagated through both levels' trees. A top placed
# without a tree can be timed with ideal clocks instead, and its skew is then not judged.
set ::env(SIGNOFF_MODE) func
set propagated [expr {![info exists ::env(CHECK_IDEAL_CLOCKS)] || !$::env(CHECK_IDEAL_CLOCKS)}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC_FILE)
if {!$propagated} {
  puts "NOTE clocks: ideal, so slack leaves out both levels' trees and skew is not judged"
}

# SLACK
proc ps {value} { format %.1f $value }
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
verdict setup [expr {$setup >= $least_setup_slack}] \
  "worst [ps $setup] ps, total [ps $tns] ps at $corner, target at least [ps $least_setup_slack] ps"
verdict hold [expr {$hold >= $least_hold_slack}] \
  "worst [ps $hold] ps at $corner, target at least [ps $least_hold_slack] ps"

foreach {delay kind} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    puts [format "worst %s path: %s ps from %s to %s" $kind [ps [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# BOUNDARY PATHS
# The worst path through each group of the block's ports, in both directions of setup and hold.
proc port_pins {instances port} {
  set pins {}
  foreach cell $instances {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/$port*]
  }
  return $pins
}

foreach port $boundary_ports {
  if {![llength $instances]} {
    break
  }
  set pins [port_pins $instances $port]
  if {![llength $pins]} {
    puts "FAIL boundary: no pins $port on the instances of $block"
    exit 1
  }
  foreach {delay kind} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      verdict "boundary $port $kind" 0 "no constrained path through [llength $pins] pins"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set least [expr {$kind eq "setup" ? $least_setup_slack : $least_hold_slack}]
    verdict "boundary $port $kind" [expr {$slack >= $least}] [format "worst %s ps from %s to %s" [ps $slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
if {[llength $instances]} {
  foreach {delay kind} {max setup min hold} {
    report_checks -through [port_pins $instances res_data] -path_delay $delay -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1
  }
}

# CLOCK ARRIVALS
# Each register clock pin counts with the mean of its early and late arrival of the rising
# edge, so that the derates cancel.
proc arrival_of {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc spread {name arrivals} {
  if {![dict size $arrivals]} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  set first [lindex $sorted 1]
  set last [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  puts [format "clock %s at %s: %.1f to %.1f ps, mean %.1f ps, over %d registers, earliest %s, latest %s" \
    $name $::corner $first $last $mean [dict size $arrivals] [lindex $sorted 0] [lindex $sorted end-1]]
  list $first $last $mean [dict size $arrivals]
}

set prefixes [lmap cell $instances { string cat [get_full_name $cell] / }]
proc in_block {name} {
  foreach prefix $::prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

foreach clock [expr {$propagated ? [all_clocks] : {}}] {
  set block_arrivals {}
  set top_arrivals {}
  set unread {}
  foreach pin [all_registers -edge_triggered -clock $clock -rise_clock $clock -clock_pins] {
    set name [get_full_name [$pin instance]]
    set arrival [arrival_of $pin]
    if {$arrival eq ""} {
      lappend unread $name
    } elseif {[in_block $name]} {
      dict set block_arrivals $name $arrival
    } else {
      dict set top_arrivals $name $arrival
    }
  }
  set clock_name [get_name $clock]
  verdict "clocked $clock_name" [expr {![llength $unread]}] \
    "[expr {[dict size $block_arrivals] + [dict size $top_arrivals]}] registers reached, [llength $unread] not [lrange $unread 0 4]"
  lassign [spread "$clock_name block" $block_arrivals] block_first block_last block_mean
  lassign [spread "$clock_name top" $top_arrivals] top_first top_last top_mean
  set all_arrivals [dict merge $block_arrivals $top_arrivals]
  lassign [spread "$clock_name all" $all_arrivals] first last
  set arrivals($clock_name) $all_arrivals
  if {[dict size $block_arrivals] && [dict size $top_arrivals]} {
    puts [format "clock %s insertion at %s: block registers %.1f ps on average, top registers %.1f ps, difference %.1f ps" \
      $clock_name $corner $block_mean $top_mean [expr {$block_mean - $top_mean}]]
  }
  if {$clock_name eq "core_clk"} {
    verdict skew [expr {[dict size $all_arrivals] && $last - $first <= $most_skew}] \
      [format "%.1f ps over %d core_clk registers of both levels at %s, target at most %.1f ps" \
        [expr {$last - $first}] [dict size $all_arrivals] $corner $most_skew]
  }
}

# BOUNDARY SKEW
# Registers inside the block that drive or take the skew ports, and the top's registers on the
# other end of them.
if {[llength $instances] && $propagated} {
  set boundary {}
  foreach port $skew_ports {
    set pins [port_pins $instances $port]
    foreach cell [concat [get_fanin -to $pins -startpoints_only -only_cells -flat] \
                    [get_fanout -from $pins -endpoints_only -only_cells -flat]] {
      dict set boundary [get_full_name $cell] 1
    }
  }
  set block_side {}
  set top_side {}
  dict for {clock_name clock_arrivals} [array get arrivals] {
    dict for {name arrival} $clock_arrivals {
      if {[dict exists $boundary $name]} {
        if {[in_block $name]} {
          dict set block_side $name $arrival
        } else {
          dict set top_side $name $arrival
        }
      }
    }
  }
  lassign [spread "boundary block" $block_side] block_first block_last block_mean block_count
  lassign [spread "boundary top" $top_side] top_first top_last top_mean top_count
  set first [expr {min($block_first, $top_first)}]
  set last [expr {max($block_last, $top_last)}]
  verdict boundary_skew [expr {$block_count > 0 && $top_count > 0 && $last - $first <= $most_skew}] \
    [format "%.1f ps over %d block and %d top registers on %s at %s, target at most %.1f ps" \
      [expr {$last - $first}] $block_count $top_count [join $skew_ports { and }] $corner $most_skew]
  puts [format "AIM boundary_skew: %.1f ps at %s, aim %.1f ps, %s" [expr {$last - $first}] $corner \
    $boundary_skew_aim [expr {$last - $first <= $boundary_skew_aim ? "met" : "missed"}]]
}

if {$failures} {
  puts "FLAT TIMING CHECK FAIL: $failures failed at $corner"
  exit 1
}
puts "FLAT TIMING CHECK PASS at $corner"
