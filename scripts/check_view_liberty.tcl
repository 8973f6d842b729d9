# TOLERANCES
# The model run's slack is moved into the budgets' terms by the flat run's reference arrival
# at each port end of a path. Flat timing may then read better than the model by the clock
# pessimism that it gives back on the tree that a port's register shares with the reference
# register, at most that register's spread of late over early arrival (about 12% of the
# insertion here, the derates and the early and late slews together). It may read worse by
# what the two timers' delay calculation differs: the writer and OpenSTA gave the tile's worst
# path (830 ps of arrival) 36.1 and 43.3 ps of slack on the same netlist and parasitics, under
# 1% of the path, so 1% of the clock period is allowed. Half a picosecond more on both sides
# covers the two decimals of the written tables.
set engine_share 0.01
set rounding 0.5

set phase $::env(CHECK_PHASE)
set corner $::env(CHECK_CORNER)
set figures $::env(CHECK_FIGURES)

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SDC) \
                [expr {$phase eq "flat" ? [list $::env(CHECK_TOP_SPEF) $::env(CHECK_BLOCK_SPEF)] : $figures}]] {
  if {![file exists $file]} {
    puts "FAIL inputs: no $file"
    exit 1
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# DESIGN
# The flat run links both levels' netlists with their parasitics, as scripts/check_flat_timing.tcl
# does, and the model run one instance of the top's Liberty cell.
set top $::env(CHECK_TOP)
if {$phase eq "flat"} {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
  set block $::env(CHECK_BLOCK)
  set instances [lmap cell [get_cells *] {
    set module [get_property $cell ref_name]
    expr {[get_property $cell is_hierarchical] && ($module eq $block || [string match "${block}_*" $module])
      ? $cell : [continue]}
  }]
  if {![llength $instances]} {
    puts "FAIL inputs: no instance of $block in $top"
    exit 1
  }
  read_spef $::env(CHECK_TOP_SPEF)
  foreach cell $instances {
    read_spef -path [get_full_name $cell] $::env(CHECK_BLOCK_SPEF)
  }
  puts "flat $top at $corner: [llength $instances] instances of $block"
} else {
  # One instance of the Liberty cell, with the ports of the top's netlist, which are declared
  # between its module line and its first wire or instance.
  set channel [open [lindex $::env(CHECK_NETLISTS) 0]]
  set port_list ""
  set declarations {}
  set state before
  while {[gets $channel line] >= 0} {
    if {$state eq "before" && [regexp "^module $top\\s*\\((.*)$" $line -> rest]} {
      set state header
      set line $rest
    }
    if {$state eq "header"} {
      append port_list " " [regsub {\);.*$} $line ""]
      if {[string match "*);*" $line]} {
        set state body
      }
    } elseif {$state eq "body"} {
      if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range $name;"
      } elseif {[regexp {^\s*(wire|\S+\s+\S+\s*\()} $line]} {
        break
      }
    }
  }
  close $channel
  if {$state ne "body"} {
    puts "FAIL inputs: no module $top in $::env(CHECK_NETLISTS)"
    exit 1
  }
  set ports [lmap name [split $port_list ","] { string trim $name }]
  if {[llength $declarations] != [llength $ports]} {
    puts "FAIL inputs: [llength $ports] ports of $top but [llength $declarations] declarations"
    exit 1
  }
  set wrapper [file rootname $figures].wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_model ([join $ports {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top block ([join [lmap name $ports { format ".%s(%s)" $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_model
  puts "model of $top at $corner: [get_property [get_cells block] ref_name]"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
with_output_to_variable messages {
  set ::read_failed [catch {read_sdc $::env(CHECK_SDC)} ::read_message]
}
if {$read_failed} {
  puts "FAIL constraints: $read_message"
  exit 1
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
# The arcs were written with the derates applied.
if {$phase eq "model"} {
  foreach edge {early late} {
    set_timing_derate -$edge -cell_delay 1.0 [get_cells block]
  }
}

# WORST PATH OF EACH PORT BUS
# A bus is the ports of one name, its bits together. Its paths are of two kinds: between the
# port and a register (or the block's pin in the model run), and through the level from an
# input port to an output port. Clocks have no budget.
proc is_port {pin} {
  set name [get_full_name $pin]
  expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]] > 0}
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  dict lappend buses [regsub {\[\d+\]$} $name ""]|[get_property $port direction] $port
}
set worst {}
dict for {key ports} $buses {
  lassign [split $key |] bus direction
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set ends [find_timing_paths $side $ports -path_delay $delay -sort_by_slack \
      -group_path_count [expr {20 * [llength $ports]}] -endpoint_path_count 20 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [get_property $end startpoint]
      set kind [expr {[is_port $start] && [is_port [get_property $end endpoint]] ? "through" : "register"}]
      set slack [get_property $end slack]
      if {[dict exists $worst "$bus $kind $delay"] && [lindex [dict get $worst "$bus $kind $delay"] end] <= $slack} {
        continue
      }
      set clocks [lmap clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
        expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
      }]
      dict set worst "$bus $kind $delay" [list $direction {*}$clocks $slack]
    }
  }
}

# FLAT RUN
# Each bus's worst slack and each clock's reference arrival go to the figures file.
if {$phase eq "flat"} {
  set channel [open $figures w]
  foreach label [array names ::clock_arrival::chosen] {
    lassign [split $label ,] clock pin_name
    set pin $::clock_arrival::chosen($label)
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $channel [format "REFERENCE %s %.3f %.3f %s" $clock $early $late $pin_name]
  }
  foreach clock [all_clocks] {
    puts $channel [format "PERIOD %s %.3f" [get_name $clock] [get_property $clock period]]
  }
  dict for {key value} $worst {
    lassign $value direction start_clock end_clock slack
    puts $channel [format "PORT %s %s %s %s %.3f" $key $direction $start_clock $end_clock $slack]
  }
  close $channel
  puts "flat figures of [dict size $worst] bus paths written to $figures"
  exit 0
}

# MODEL RUN
set channel [open $figures]
set references {}
set periods {}
set flat {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^REFERENCE (\S+) (\S+) (\S+)} $line -> clock early late]} {
    dict set references $clock [list $early $late]
  } elseif {[regexp {^PERIOD (\S+) (\S+)$} $line -> clock period]} {
    dict set periods $clock $period
  } elseif {[regexp {^PORT (\S+ \S+ \S+) (\S+) (\S+) (\S+) (\S+)$} $line -> key direction start_clock end_clock slack]} {
    dict set flat $key [list $direction $start_clock $end_clock $slack]
  } elseif {$line ne ""} {
    puts "FAIL inputs: unread line in $figures: $line"
    exit 1
  }
}
close $channel
if {![dict size $flat] || ![dict size $references]} {
  puts "FAIL inputs: no figures in $figures"
  exit 1
}

set keys [lsort [dict keys $flat]]
set missing [lmap key $keys { expr {[dict exists $worst $key] ? [continue] : $key} }]
set extra [lmap key [dict keys $worst] { expr {[dict exists $flat $key] ? [continue] : $key} }]
verdict paths [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $keys] bus paths in flat timing, [llength $missing] of them not in the model [lrange $missing 0 4], [llength $extra] only in the model [lrange $extra 0 4]"

# The model's slack moved into the budgets' terms: a port end counts from its clock's reference
# arrival, late on the launching side of setup and the capturing side of hold, early otherwise.
proc reference_shift {clock late} {
  lassign [dict get $::references $clock] early latest
  expr {$late ? -$latest : $early}
}

set worst_over 0.0
set worst_under 0.0
foreach key $keys {
  if {![dict exists $worst $key]} {
    continue
  }
  lassign [dict get $flat $key] direction start_clock end_clock flat_slack
  lassign [dict get $worst $key] - model_start model_end raw
  lassign [split $key] bus kind delay
  set setup [expr {$delay eq "max"}]
  set clocks [lsort -unique [concat [expr {$kind eq "through" || $direction eq "input" ? $start_clock : {}}] \
    [expr {$kind eq "through" || $direction eq "output" ? $end_clock : {}}]]]
  if {[llength [lmap clock $clocks { expr {[dict exists $references $clock] ? [continue] : $clock} }]]} {
    verdict "$bus $kind $delay" 0 "no reference arrival of $clocks"
    continue
  }
  set shift 0.0
  if {$kind eq "through" || $direction eq "input"} {
    set shift [expr {$shift + [reference_shift $start_clock $setup]}]
  }
  if {$kind eq "through" || $direction eq "output"} {
    set shift [expr {$shift + [reference_shift $end_clock [expr {!$setup}]]}]
  }
  set model [expr {$raw + $shift}]
  set gap [expr {$flat_slack - $model}]

  set spread 0.0
  foreach clock $clocks {
    lassign [dict get $references $clock] early late
    set spread [expr {max($spread, $late - $early)}]
  }
  set over [expr {$spread + $rounding}]
  set under [expr {$engine_share * [tcl::mathfunc::max {*}[lmap clock $clocks { dict get $periods $clock }]] + $rounding}]
  set worst_over [expr {max($worst_over, $gap)}]
  set worst_under [expr {min($worst_under, $gap)}]
  set same_clocks [expr {$model_start eq $start_clock && $model_end eq $end_clock}]
  verdict "$bus $kind $delay" [expr {$same_clocks && $gap >= -$under && $gap <= $over}] \
    [format "%s %s to %s at %s: flat %.1f ps, model %.1f ps (%.1f moved by %.1f), flat minus model %.1f, allowed %.1f to %.1f" \
      $direction $start_clock $end_clock $corner $flat_slack $model $raw $shift $gap -$under $over]
}
puts [format "flat minus model over all bus paths at %s: %.1f to %.1f ps" $corner $worst_under $worst_over]

if {$failures} {
  puts "VIEW LIBERTY CHECK FAIL: $top at $corner, $failures failed"
  exit 1
}
puts "VIEW LIBERTY CHECK PASS: $top at $corner"
