source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/clock.tcl
source $::env(FLOW_DIR)/clock.tcl
set ::clock_tree_built 1
set stage $::env(MEASURE_STAGE)
load_stage $stage
read_constraints
if {[info exists ::env(MEASURE_SPEF)]} {
  read_spef $::env(MEASURE_SPEF)
} elseif {$stage eq "6_cts"} {
  estimate_parasitics -placement
} else {
  set_extraction_rules_file $extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
}
set out $::env(MEASURE_REPORT)
file delete $out
set channel [open $out w]

# REGIONS
# A top register belongs to the group of its module and to the quarter of the die it stands in;
# the vertical spine between the two spines counts as the centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set module_groups {
  {^g_pair_[ab]}                  stage9
  {^u_reduce_[ab]_}               stage10
  {^u_dfb_stage_}                 pass
  {^g_point_port}                 point_port
  {^u_(config|axi_slave)}         register_port
  {^u_input_stage}                input
  {^u_output_stage}               output
  {^(u_table_stage|u_reduce_center|u_llr_stage|u_transport_stage|u_quant_stage|u_control_line)} centre
  {^scan_lockup}                  lockup
}
proc module_group {name} {
  foreach {pattern group} $::module_groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}
proc quarter {inst} {
  lassign [$inst getLocation] x y
  set ns [expr {$y > $::die_y ? "north" : "south"}]
  set we [expr {$x > $::die_x ? "east" : "west"}]
  return $ns-$we
}

proc summary {values} {
  if {![llength $values]} {
    return "none"
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%5d  least %6.1f  mean %6.1f  most %6.1f  spread %5.1f" [llength $values] $least $mean $most \
    [expr {$most - $least}]
}

# INSERTION
set libs(slow) $::env(LIB_FILES)
set libs(fast) $::env(FAST_LIB_FILES)
foreach corner {slow fast} {
  puts $channel "INSERTION $corner (ps, mean of early and late)"
  foreach clock {core_clk axi_clk} {
    array unset groups
    dict for {pin time} [clock_arrivals $clock $corner] {
      set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      set cell [[$inst getMaster] getName]
      if {$cell eq $tile_cell || $cell eq $macro_cell} {
        continue
      }
      set group [module_group [$inst getName]]
      lappend groups($clock\ $group) $time
      lappend groups($clock\ $group\ [quarter $inst]) $time
      lappend groups($clock\ all) $time
    }
    foreach key [lsort [array names groups]] {
      puts $channel [format "  %-40s %s" $key [summary $groups($key)]]
    }
  }
  lassign [tile_clock_tree $libs($corner) $tile_cell $tile_clock] index early late
  set tile_pins {}
  set tile_registers {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell"] -filter "name == $tile_clock"] {
    set time [pin_arrival $pin core_clk $corner]
    if {$time eq ""} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    lappend tile_pins $time
    lappend tile_registers [expr {$time + ([table_at $index $early $slew] + [table_at $index $late $slew]) / 2.0}]
    puts $channel [format "    tile pin %-34s %6.1f" [get_full_name $pin] $time]
  }
  puts $channel [format "  %-40s %s" "tile clock pins" [summary $tile_pins]]
  puts $channel [format "  %-40s %s" "tile registers (pin + view)" [summary $tile_registers]]
  foreach {pin_name clock} {rclk core_clk wclk axi_clk} {
    set times {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_cell"] -filter "name == $pin_name"] {
      set time [pin_arrival $pin $clock $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    puts $channel [format "  %-40s %s" "macro $pin_name" [summary $times]]
  }
}

# CLOCK BUFFERS
set clock_buffers 0
set clock_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr clock_buffers
    }
  }
}
puts $channel "CLOCK BUFFERS $clock_buffers (drivers of clock nets that are buffers or inverters)"

# HOLD CELLS
# Each cell that hold repair inserted (named hold*) is followed through buffers to the pins it
# feeds and back to the driver it serves, and classed by what those are.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc forward_sinks {iterm depth} {
  set net [$iterm getNet]
  set sinks {}
  if {$net eq "NULL" || $depth > 40} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[forward_sinks $output [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks [list pin [$inst getName] [[$sink getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  return $sinks
}
proc backward_source {inst depth} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} {
      continue
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set source [$driver getInst]
        if {[is_buffer $source] && $depth < 40} {
          return [backward_source $source [expr {$depth + 1}]]
        }
        return [list pin [$source getName] [[$driver getMTerm] getName] [[$source getMaster] getName]]
      }
    }
  }
  return none
}
proc end_class {end} {
  lassign $end kind name pin cell
  if {$kind eq "port"} {
    if {[string match dfb_* $name]} { return pass }
    if {[string match axi_* $name]} { return register_port }
    return ports
  }
  if {$cell eq $::tile_cell} {
    if {[string match tbl_* $pin]} { return table_bus }
    if {[string match scan_* $pin]} { return scan }
    return tile_ports
  }
  if {$cell eq $::macro_cell} { return table_bus }
  if {$pin eq "SI" || [string match scan_lockup* $name]} { return scan }
  switch [module_group $name] {
    pass { return pass }
    register_port - point_port { return register_port }
  }
  return other
}
array unset classes
set hold_total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_total
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set ends [forward_sinks $output 0]
  set source [backward_source $inst 0]
  set found {}
  foreach end $ends {
    lappend found [end_class $end]
  }
  set source_class [end_class $source]
  # Scan first: a shift path ends on SI whatever drives it.
  if {"scan" in $found} {
    set class scan
  } elseif {$source_class eq "scan" || ($source_class eq "tile_ports" && [string match scan_out* [lindex $source 2]])} {
    set class scan
  } elseif {"pass" in $found || $source_class eq "pass"} {
    set class pass
  } elseif {"table_bus" in $found || $source_class eq "table_bus"} {
    set class table_bus
  } elseif {"tile_ports" in $found || $source_class eq "tile_ports"} {
    set class tile_ports
  } elseif {"register_port" in $found || $source_class eq "register_port"} {
    set class register_port
  } else {
    set class other
  }
  incr classes($class)
  set from [expr {[lindex $source 0] eq "port" ? "port" : [module_group [lindex $source 1]]}]
  if {[lindex $source 3] eq $tile_cell} {
    set from tile
  }
  set to {}
  foreach end $ends {
    if {[lindex $end 0] eq "port"} {
      lappend to port
    } elseif {[lindex $end 3] eq $tile_cell} {
      lappend to tile
    } elseif {[lindex $end 2] eq "SI"} {
      lappend to [module_group [lindex $end 1]]/SI
    } else {
      lappend to [module_group [lindex $end 1]]
    }
  }
  incr detail($class\ $from\ ->\ [join [lsort -unique $to] ,])
}
puts $channel "HOLD CELLS $hold_total"
foreach class {pass scan table_bus tile_ports register_port other} {
  puts $channel [format "  %-16s %5d" $class [expr {[info exists classes($class)] ? $classes($class) : 0}]]
}
puts $channel "HOLD CELLS BY SOURCE AND SINK"
foreach key [lsort [array names detail]] {
  puts $channel [format "  %-60s %5d" $key $detail($key)]
}

# SCAN LINKS
# Each shift path between two of the top's flops, by whether both flops hang on one leaf net of
# the clock tree, with the hold cells on it.
proc clock_net_of {inst} {
  foreach name {CLK CLKN} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}
array set links {same 0 other 0}
array set link_holds {same 0 other 0}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set holds 0
  set net [$si getNet]
  set source ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match hold* [$cell getName]]} {
      incr holds
    }
    if {[is_buffer $cell]} {
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set net [$input getNet]
      continue
    }
    set source $cell
    break
  }
  if {$source eq "" || [[$source getMaster] getName] eq $tile_cell} {
    continue
  }
  set kind [expr {[clock_net_of $source] eq [clock_net_of $inst] ? "same" : "other"}]
  incr links($kind)
  incr link_holds($kind) $holds
}
puts $channel "SCAN LINKS between the top's flops"
foreach kind {same other} {
  puts $channel [format "  %-28s %5d links, %5d hold cells" \
    [expr {$kind eq "same" ? "on one leaf net" : "across leaf nets"}] $links($kind) $link_holds($kind)]
}

# SLACK
puts $channel [format "SLACK setup %.1f ps, hold %.1f ps (worst over the session's corners)" \
  [worst_slack -max] [worst_slack -min]]
close $channel
puts "wrote $out"
