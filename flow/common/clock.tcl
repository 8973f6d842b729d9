# Clock gates of the cell pattern that drive at most most_registers registers directly get one
# buffer behind them. Returns the number of gates buffered.
proc buffer_gated_branches {gate_pattern most_registers buffer} {
  set buffered 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ $gate_pattern"] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set registers [get_cells -of_objects $loads -filter "is_sequential"]
    if {[llength $loads] > $most_registers || [llength $registers] != [llength $loads]} {
      continue
    }
    insert_buffer -buffer_cell $buffer -net [get_full_name $net] -buffer_name gated_clock -net_name gated_clock
    incr buffered
  }
  return $buffered
}

# {pin arrival} of every register clock pin at one corner, in the session's time unit: the mean
# of its early and late arrival of the rising edge, so that the derates cancel.
proc clock_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -clock_pins] {
    with_output_to_variable text {
      report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc arrival_summary {arrivals} {
  set values [dict values $arrivals]
  if {![llength $values]} {
    return "no registers"
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%5d registers, insertion %.1f to %.1f, mean %.1f, skew %.1f" \
    [llength $values] $least $most $mean [expr {$most - $least}]]
}

# Insertion delay and skew at each corner, for all registers and apart for those behind clock
# gates of the pattern.
proc report_clock_balance {file clock gate_pattern} {
  set gated {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ $gate_pattern"] {
    foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -endpoints_only] {
      dict set gated [get_full_name $pin] 1
    }
  }
  set channel [open $file a]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set arrivals [clock_arrivals $clock $corner]
    set behind_gates [dict filter $arrivals script {pin time} { dict exists $gated $pin }]
    set free [dict filter $arrivals script {pin time} { expr {![dict exists $gated $pin]} }]
    puts $channel "clock $clock corner $corner"
    puts $channel "  all     [arrival_summary $arrivals]"
    puts $channel "  gated   [arrival_summary $behind_gates]"
    puts $channel "  free    [arrival_summary $free]"
  }
  close $channel
}
