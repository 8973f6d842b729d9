# SESSION
# The routed level at every corner, so that the reference register of each clock is the one
# nearest its mean arrival at all three.
set corners $::env(HANDOFF_CORNERS)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIB_$corner) {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(NUM_CORES)
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# PROJECT CONSTRAINTS
# Read as sign-off reads them in this mode, with the clocks propagated.
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set helper /opt/signoff/sdc.tcl
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SDC_SETUP_MARGIN) ::env(BLOCK_VIEW)
set ::clock_tree_built 1
read_sdc $source_sdc

# Sign-off picks its reference at one corner at a time, so its register can differ from this
# one, and the files state how far this one lies from the mean at any corner.
set references {}
set means {}
set deviations {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "$clock has no reference register: the clock reaches no register through a tree"
  }
  set pin [lindex $words $at+1]
  dict set references $clock [get_full_name $pin]
  set deviation 0.0
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    dict set means $clock $corner $mean
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at [get_full_name $pin] at $corner"
    }
    set deviation [expr {max($deviation, abs(($early + $late) / 2.0 - $mean))}]
  }
  dict set deviations $clock $deviation
}

# RECORDING
# The constraints are run again in an interpreter of their own, in which each SDC command is
# written down with its arguments as evaluated and each object query is kept as its text. The
# helper's reference is replaced by the register found above, so the result sources nothing.
set recorder [interp create]
$recorder eval {
  unset env
  set records {}
  proc record {command args} {
    set frame [info frame -1]
    set line [expr {[dict exists $frame line] && [dict get $frame type] eq "source" ? [dict get $frame line] : 0}]
    lappend ::records [list $line $command $args]
    return ""
  }
  proc word {value} {
    if {[regexp {^\x01[^\x01\x02]*(\x01[^\x01\x02]*\x02[^\x01\x02]*)*\x02$} $value]} {
      return $value
    }
    if {[string match "*\[\x01\x02\]*" $value]} {
      error "an argument mixes an object query with other text: $value"
    }
    return [list $value]
  }
  proc query {command args} {
    return "\x01[join [lmap value [list $command {*}$args] { word $value }]]\x02"
  }
}
$recorder eval [list array set env [list SIGNOFF_MODE $mode]]
$recorder eval [list set ::clock_tree_built 1]

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_false_path
                 set_multicycle_path set_max_delay set_min_delay set_disable_timing set_driving_cell set_drive
                 set_input_transition set_load set_input_delay set_output_delay set_max_transition
                 set_max_fanout set_max_capacitance group_path set_units} {
  $recorder eval [list interp alias {} $command {} record $command]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
                 all_registers} {
  $recorder eval [list interp alias {} $command {} query $command]
}

proc reference_words {recorder clock} {
  global references
  if {![dict exists $references $clock]} {
    error "at_mean_arrival $clock: no such clock"
  }
  return [list -clock $clock -reference_pin [$recorder eval [list query get_pins [dict get $references $clock]]]]
}
$recorder alias at_mean_arrival reference_words $recorder

# Only the helper may be sourced, and it is replaced.
$recorder eval {rename source tcl_source}
proc source_in_recorder {path} {
  if {[file normalize $path] ne [file normalize $::helper]} {
    error "the constraints source $path, which a stand-alone SDC cannot"
  }
}
$recorder alias source source_in_recorder
$recorder eval [list tcl_source $source_sdc]
set records [$recorder eval {set records}]
interp delete $recorder

# WRITING
# Each command goes out with the comments above it in the project's file, once. On the way up,
# the lines that open or close an if statement, set a variable or source the helper are passed
# over.
set channel [open $source_sdc]
set lines [split [read $channel] "\n"]
close $channel

proc comment_above {lines line} {
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[string match "#*" $text]} {
      set block [linsert $block 0 $index]
    } elseif {[regexp {^(if |\} *else|\} *elseif|\}$|set \w+ |source )} $text]} {
      continue
    } else {
      break
    }
  }
  return $block
}

proc write_constraints {file records lines drivers} {
  global mode source_sdc references means deviations corners
  set channel [open $file w]
  puts $channel "# Written by flow/common/handoff_sdc.tcl from $source_sdc for the $mode mode."
  puts $channel "# Times in ps, loads in fF."
  puts $channel ""
  puts $channel "# REFERENCE REGISTERS"
  puts $channel "# Port budgets count from the clock's mean arrival at the registers. Each clock's"
  puts $channel "# reference pin below is the register clock pin nearest that mean at every corner."
  set written {}
  dict for {clock pin} $references {
    set figures [lmap corner $corners { format "%s %.1f" $corner [dict get $means $clock $corner] }]
    puts $channel "# $clock: $pin"
    puts $channel [format "#   mean arrival %s ps, reference within %.2f ps of it" [join $figures {, }] \
      [dict get $deviations $clock]]
  }
  foreach record $records {
    lassign $record line command arguments
    if {!$drivers && $command in {set_driving_cell set_drive}} {
      continue
    }
    set block {}
    foreach index [comment_above $lines $line] {
      if {$index ni $written} {
        lappend block $index
        lappend written $index
      }
    }
    if {[llength $block]} {
      puts $channel ""
      foreach index $block {
        puts $channel [string trim [lindex $lines $index]]
      }
    }
    set text [join [list $command {*}[lmap value $arguments { word $value }]]]
    puts $channel [string map {"\x01" "\[" "\x02" "\]"} $text]
  }
  # Sign-off propagates every clock after reading the constraints, which the project's files
  # may leave to it.
  if {"set_propagated_clock" ni [lmap record $records { lindex $record 1 }]} {
    puts $channel ""
    puts $channel "# CLOCK TREE"
    puts $channel "# The level is timed with its routed clock tree."
    puts $channel "set_propagated_clock \[all_clocks\]"
  }
  close $channel
}

proc word {value} {
  if {[string index $value 0] eq "\x01" && [string index $value end] eq "\x02"} {
    return $value
  }
  return [list $value]
}

write_constraints $::env(HANDOFF_SDC) $records $lines 1
write_constraints $::env(HANDOFF_VIEW_SDC) $records $lines 0
puts "handoff sdc: [llength $records] constraints of $source_sdc in $mode, references [dict values $references]"
