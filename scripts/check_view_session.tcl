# With CHECK_REFERENCE set, the project's own constraints are read as sign-off reads them, and
# the run only writes them out as the timer holds them. The hand-off run compares its own with
# those, leaving out the reference registers of the port budgets, which sign-off picks at one
# corner at a time.
set top $::env(CHECK_TOP)
set netlists $::env(CHECK_NETLISTS)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set written $::env(CHECK_WRITTEN_SDC)
set reference [expr {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE)}]
set compare [expr {[info exists ::env(CHECK_COMPARE_SDC)] ? $::env(CHECK_COMPARE_SDC) : ""}]

foreach file [concat $::env(CHECK_LIBS) $netlists $spef $sdc $compare] {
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

# STAND-ALONE TEXT
# The file sources nothing and reads no variable, and every port delay is a number against a
# named clock.
if {!$reference} {
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set sourced [lsearch -all -regexp $lines {^\s*(source|set|if|foreach|proc)\s}]
  set variables {}
  foreach line $lines {
    if {![string match "#*" [string trim $line]] && [string first "\$" [regsub -all {\{[^{}]*\}} $line ""]] >= 0} {
      lappend variables $line
    }
  }
  verdict "stand-alone" [expr {![llength $sourced] && ![llength $variables]}] \
    "[llength $sourced] lines of Tcl and [llength $variables] lines that read a variable"
  set delays 0
  set loose {}
  foreach line $lines {
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
      incr delays
      if {![regexp {\s-clock \S+} $line] || ![regexp {\s-(max|min) [-0-9.]+\s} $line]} {
        lappend loose $line
      }
    }
  }
  verdict budgets [expr {$delays > 0 && ![llength $loose]}] \
    "$delays port delays, [llength $loose] without a clock or a number [lrange $loose 0 1]"
}

# NETLIST AND PARASITICS
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
read_spef $spef

# An output pin that drives no net (such as the unused carry of a full adder) has nothing to
# annotate; it is counted apart, as is one on a net that reaches no load, which is never routed.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL parasitics: no annotation report"
  exit 1
}
set lines [split $annotation "\n"]
set start [lsearch -regexp $lines {Found \d+ unannotated drivers}]
set unannotated {}
set unconnected 0
foreach line [lrange $lines [expr {$start + 1}] [expr {$start + $listed}]] {
  set name [string trim $line]
  set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
  set loads 0
  if {[llength $nets] && $nets ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unconnected
  } else {
    lappend unannotated $name
  }
}
set nets [llength [get_nets *]]
verdict parasitics [expr {![llength $unannotated]}] \
  "[llength $unannotated] of the drivers of $nets nets without parasitics [lrange $unannotated 0 4] ($unconnected output pins drive no load)"

# CONSTRAINTS
if {$reference} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
  set ::clock_tree_built 1
}
# The capture swallows errors, so the reading is caught inside it and its outcome kept.
with_output_to_variable messages {
  set ::read_failed [catch {read_sdc $::sdc} ::read_message]
}
if {$read_failed} {
  puts "FAIL constraints: $read_message"
  exit 1
}
if {$reference} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
} else {
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
  verdict objects [expr {![llength $warnings]}] "[llength $warnings] warnings while reading [file tail $sdc]"
  foreach warning [lrange $warnings 0 9] {
    puts "  $warning"
  }
  with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
      -generated_clocks -multiple_clock
  }

  # Endpoints whose every startpoint is a port that the constraints' own false path starts from
  # are unconstrained by that written exception, and are counted apart.
  set excepted_ports {}
  foreach line [split [read [set channel [open $sdc]]] "\n"] {
    if {[regexp {^set_false_path -from \[get_ports (\{[^\}]*\}|\S+)\]$} [string trim $line] -> patterns]} {
      lappend excepted_ports {*}[lmap port [get_ports [string trim $patterns "{}"]] { get_full_name $port }]
    }
  }
  close $channel
  set findings {}
  set excepted 0
  set section ""
  foreach line [split [string trim $setup] "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
      set section endpoints
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name] && $section eq "endpoints"} {
      set starts [lmap start [get_fanin -to [get_pins -quiet $name] -startpoints_only -flat] { get_full_name $start }]
      if {[llength $starts] && [llength [lmap start $starts { expr {$start in $excepted_ports ? [continue] : $start} }]] == 0} {
        incr excepted
        continue
      }
    } elseif {![regexp {^\s} $line]} {
      set section ""
    }
    if {$line ne ""} {
      lappend findings $line
    }
  }
  set detail "check_setup: [llength $findings] lines of findings"
  if {$excepted} {
    append detail ", and $excepted endpoints unconstrained only by the false path from " \
      [join [lsort -unique [lmap port $excepted_ports { regsub {\[\d+\]$} $port {} }]] ", "]
  }
  verdict constrained [expr {![llength $findings]}] $detail
  foreach line [lrange $findings 0 10] {
    puts "  $line"
  }
}

# CONSTRAINTS AS HELD
write_sdc -digits 4 $written

proc held_constraints {file} {
  set channel [open $file]
  set held {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
      continue
    }
    lappend held [regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin REFERENCE}]
  }
  close $channel
  return [lsort $held]
}

if {$compare ne ""} {
  set ours [held_constraints $written]
  set theirs [held_constraints $compare]
  set only_ours {}
  set only_theirs {}
  foreach line $ours {
    if {[lsearch -sorted -exact $theirs $line] < 0} {
      lappend only_ours $line
    }
  }
  foreach line $theirs {
    if {[lsearch -sorted -exact $ours $line] < 0} {
      lappend only_theirs $line
    }
  }
  verdict "same constraints" [expr {[llength $ours] > 0 && ![llength $only_ours] && ![llength $only_theirs]}] \
    "[llength $ours] constraints held, [llength $only_ours] only in the hand-off file, [llength $only_theirs] only in the project's"
  foreach line [concat [lrange $only_ours 0 4] [lrange $only_theirs 0 4]] {
    puts "  $line"
  }
}

# FIGURES
puts [format "FIGURE setup %.2f ps, hold %.2f ps, total negative %.2f and %.2f ps" [sta::worst_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -max] [sta::total_negative_slack -min]]

if {$reference} {
  puts "REFERENCE CONSTRAINTS of $top from [file tail $sdc] written to $written"
  exit 0
}
if {$failures} {
  puts "VIEW SESSION CHECK FAIL: $top, [file tail $sdc], $failures failed"
  exit 1
}
puts "VIEW SESSION CHECK PASS: $top, [file tail $sdc]"
