# TARGETS
# Insertion delay and skew of core_clk at the tile's registers, per corner, on the routed tile
# with its extracted parasitics. The slice designs the clock to 30 ps at the tile boundary, and
# of that the tile keeps 20 ps of spread among its own registers. The top balances its tree
# to the tile's insertion delay, so a later tile tree makes the top's registers later too, and
# the 5% derates turn a tenth of that delay into skew on every path between the levels. The
# tile's tree is held to a fifth of the functional period (178 ps at 889 ps, 160 ps at 800 ps),
# which costs at most a fiftieth of the period.
set targets {
  ss {skew 20.0}
  ff {skew 20.0}
}

set corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
if {![dict exists $targets $corner]} {
  puts "FAIL targets: no clock targets for corner $corner"
  exit 1
}
set target [dict get $targets $corner]
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts "FAIL inputs: no $file"
    exit 1
  }
}

# LAYOUT AND TIMING
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $spef_file

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Every driver needs its parasitics, or the arrivals below are those of an unrouted tile. An
# output pin that drives no net has none to have: repair leaves a full adder's sum or carry
# open where it has rebuilt that output from other cells.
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
verdict parasitics [expr {$unannotated == 0}] \
  "$unannotated drivers without parasitics from $spef_file ($unconnected output pins drive no load)"

# ARRIVALS
# Each register clock pin counts with the mean of its early and late arrival of the rising
# edge, so that the derates cancel.
set arrivals {}
set unread {}
foreach pin [all_registers -clock [get_clocks core_clk] -rise_clock core_clk -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  } else {
    lappend unread [get_full_name $pin]
  }
}
verdict clocked [expr {[llength $arrivals] > 0 && ![llength $unread]}] \
  "[llength $arrivals] register clock pins reached by core_clk, [llength $unread] not [lrange $unread 0 4]"
if {![llength $arrivals]} {
  puts "CLOCK CHECK FAIL: no arrivals"
  exit 1
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] first first_pin
lassign [lindex $arrivals end] last last_pin
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
puts [format "corner %s: insertion %.1f to %.1f ps, mean %.1f ps, over %d registers" \
  $corner $first $last $mean [llength $arrivals]]
set insertion_target [expr {[get_property [get_clocks core_clk] period] / 5.0}]
verdict insertion [expr {$last <= $insertion_target}] \
  [format "latest %.1f ps at %s, target at most %.1f ps" $last $last_pin $insertion_target]
verdict skew [expr {$last - $first <= [dict get $target skew]}] \
  [format "%.1f ps from %s to %s, target at most %.1f ps" [expr {$last - $first}] $first_pin $last_pin \
    [dict get $target skew]]

if {$failures} {
  puts "CLOCK CHECK FAIL: $failures failed at $corner"
  exit 1
}
puts "CLOCK CHECK PASS at $corner"
