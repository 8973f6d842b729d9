# Release 1.1 edit of the output register: each out_llr flop loads zero while the valid line is low.
#
# In release 1.0 each flop's D pin is driven by a hold multiplexer, one gate that takes the
# enable, the new LLR bit and the flop's own output. With that output taken as 0, the gate's
# function is the new one, enable and LLR bit, so the gate is replaced by the smallest cell that
# gives that function from the same two nets. The feedback inverters and buffers that then drive
# nothing are removed. No flop is added or removed.

# CELL FUNCTIONS
proc eco_output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "[$master getName] has no signal output"
}

proc eco_function {master_name pin} {
  set lib_pin [lindex [get_lib_pins */$master_name/$pin] 0]
  if {$lib_pin eq ""} {
    error "no Liberty pin $master_name/$pin"
  }
  set function [get_property $lib_pin function]
  if {$function eq ""} {
    error "$master_name/$pin has no function in Liberty"
  }
  return $function
}

# Evaluates a Liberty function for pin values given as a dict.
proc eco_evaluate {function values} {
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  dict for {pin value} $values {
    regsub -all "\\m$pin\\M" $expression $value expression
  }
  if {[regexp {[A-Za-z]} $expression]} {
    error "unassigned pin in $function: $expression"
  }
  expr "$expression ? 1 : 0"
}

# Truth table of a cell over variables, with each input pin mapped to a constant (c0, c1) or to
# a variable index and a polarity ({index 0} follows the variable, {index 1} is its complement).
proc eco_table {function pin_map variables} {
  set table {}
  for {set row 0} {$row < (1 << $variables)} {incr row} {
    set values {}
    dict for {pin source} $pin_map {
      switch -- $source {
        c0 { dict set values $pin 0 }
        c1 { dict set values $pin 1 }
        default {
          lassign $source index inverted
          dict set values $pin [expr {(($row >> $index) & 1) ^ $inverted}]
        }
      }
    }
    lappend table [eco_evaluate $function $values]
  }
  return $table
}

proc eco_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [eco_permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

# NETLIST WALK
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The value that a net takes when the flop's output Q is 0 (QN is 1), if the net is QN itself or
# follows it through buffers and inverters; "" for any other net.
proc eco_feedback_value {net qn_net {depth 0}} {
  if {$net eq $qn_net} {
    return 1
  }
  if {$depth > 6} {
    return ""
  }
  set driver [eco_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![eco_is_repeater $inst]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set value [eco_feedback_value [$iterm getNet] $qn_net [expr {$depth + 1}]]
      if {$value eq ""} {
        return ""
      }
      if {[string match INV* [[$inst getMaster] getName]]} {
        return [expr {1 - $value}]
      }
      return $value
    }
  }
  return ""
}

# The net that a net follows through buffers and inverters, and the parity between them, so that
# an enable and its complement, buffered apart, are known as one signal.
proc eco_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![eco_is_repeater [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      break
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net $input
  }
  return [list $net $parity]
}

# EDIT
# Replacement cells, smallest first, of the flavour of the gate they replace.
set eco_candidates {AND2x2 NOR2x1 NAND2x1 OR2x2 AND3x1 NOR3x1 NAND3x1 OR3x1}

proc eco_flavour {master_name} {
  regsub {^.*_ASAP7_75t_} $master_name "" flavour
  return $flavour
}

# Finds the output flops by name and master, and returns them sorted by bit.
proc eco_output_flops {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit
      lappend flops [list $bit $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
}

# Replaces the hold gate at each flop's D pin. Returns one dict a flop: the old and new gate,
# its place and the nets of the new gate's pins. Placement is the caller's.
proc eco_replace_hold_gates {flops q_pin d_pin} {
  set block [ord::get_db_block]
  set changes {}
  foreach flop $flops {
    set qn_net [[$flop findITerm $q_pin] getNet]
    set d_net [[$flop findITerm $d_pin] getNet]
    set gate_pin [eco_driver $d_net]
    if {$gate_pin eq "" || [llength [eco_loads $d_net]] != 1} {
      error "[$flop getName]: D net [$d_net getName] has no single gate and load"
    }
    set gate [$gate_pin getInst]
    set master_name [[$gate getMaster] getName]
    set function [eco_function $master_name [[$gate_pin getMTerm] getName]]

    # Inputs: feedback pins get the value for Q = 0. Other pins follow one of two signals, the
    # enable and the LLR bit, each maybe through buffers and inverters of its own.
    set feedback_map {}
    set hold_map {}
    set roots {}
    set literals {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set value [eco_feedback_value $net $qn_net]
      if {$value ne ""} {
        dict set feedback_map $pin c$value
        dict set hold_map $pin Q$value
        continue
      }
      lassign [eco_root $net] root parity
      set index [lsearch -exact $roots $root]
      if {$index < 0} {
        set index [llength $roots]
        lappend roots $root
      }
      dict set feedback_map $pin [list $index $parity]
      dict set hold_map $pin [list $index $parity]
      if {[lsearch -exact -index 0 $literals $net] < 0} {
        lappend literals [list $net $index $parity]
      }
    }
    if {[llength $roots] != 2 || [llength [dict filter $hold_map value Q*]] == 0} {
      error "[$flop getName]: $master_name [$gate getName] is not a hold gate of two signals and the flop's output"
    }

    # The gate must be the hold multiplexer: with one signal as enable, its output follows the
    # other (at either polarity) while enabled, and the flop's output while not.
    set hold_ok 0
    foreach enable_index {0 1} {
      foreach enable_level {0 1} {
        foreach data_inverted {0 1} {
          set matches 1
          foreach enable_value {0 1} {
            foreach data_value {0 1} {
              foreach q {0 1} {
                set values {}
                dict for {pin source} $hold_map {
                  if {[string match Q* $source]} {
                    set polarity [string index $source 1]
                    dict set values $pin [expr {$polarity ? 1 - $q : $q}]
                  } else {
                    lassign $source index inverted
                    set signal [expr {$index == $enable_index ? $enable_value : $data_value}]
                    dict set values $pin [expr {$signal ^ $inverted}]
                  }
                }
                set expected [expr {$enable_value == $enable_level ? $data_value ^ $data_inverted : $q}]
                if {[eco_evaluate $function $values] != $expected} {
                  set matches 0
                }
              }
            }
          }
          if {$matches} {
            set hold_ok 1
          }
        }
      }
    }
    if {!$hold_ok} {
      error "[$flop getName]: $master_name [$gate getName] is not a hold multiplexer ($function)"
    }

    # The smallest candidate that gives the gate's function with Q = 0 from two of the gate's
    # own input nets.
    set wanted [eco_table $function $feedback_map 2]
    set flavour [eco_flavour $master_name]
    set choice ""
    foreach candidate $::eco_candidates {
      set new_master_name ${candidate}_ASAP7_75t_$flavour
      set new_master [[ord::get_db] findMaster $new_master_name]
      if {$new_master eq "NULL" || $new_master eq ""} {
        continue
      }
      set inputs {}
      foreach mterm [$new_master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          lappend inputs [$mterm getName]
        }
      }
      if {[llength $inputs] != 2} {
        continue
      }
      set new_function [eco_function $new_master_name [eco_output_pin $new_master]]
      foreach first $literals {
        foreach second $literals {
          if {[lindex $first 1] == [lindex $second 1]} {
            continue
          }
          set pin_map [dict create [lindex $inputs 0] [lrange $first 1 2] [lindex $inputs 1] [lrange $second 1 2]]
          if {[eco_table $new_function $pin_map 2] eq $wanted} {
            set choice [list $new_master [dict create [lindex $inputs 0] [lindex $first 0] \
                                                      [lindex $inputs 1] [lindex $second 0]]]
            break
          }
        }
        if {$choice ne ""} {
          break
        }
      }
      if {$choice ne ""} {
        break
      }
    }
    if {$choice eq ""} {
      error "[$flop getName]: no two-input cell gives table $wanted of $master_name from its nets"
    }
    lassign $choice new_master pin_nets

    # Swap: the old gate goes, and the new one drives the D net.
    set origin [$gate getLocation]
    set orient [$gate getOrient]
    set gate_name [$gate getName]
    set old_inputs [lmap iterm [$gate getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $gate
    regexp {\[([0-9]+)\\?\]} [$flop getName] -> bit
    set new_gate [odb::dbInst_create $block $new_master "eco_out_llr_gate_$bit"]
    dict for {pin net} $pin_nets {
      [$new_gate findITerm $pin] connect $net
    }
    [$new_gate findITerm [eco_output_pin $new_master]] connect $d_net
    lappend changes [dict create flop [$flop getName] old $gate_name old_master $master_name \
                       new [$new_gate getName] new_master [$new_master getName] origin $origin orient $orient \
                       nets [concat [list $d_net] [dict values $pin_nets]] freed $old_inputs]
  }
  return $changes
}

# Removes cells that drive nothing, starting from the given nets and walking back through the
# cells removed. Flops, macros and ports are never removed. Returns the removed cells' names and
# masters and the nets that lost a load.
proc eco_sweep {nets} {
  set removed {}
  set touched {}
  set work $nets
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
    if {[llength [eco_loads $net]] || [llength [$net getBTerms]] || [$net isSpecial]} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        lappend work [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set touched [lsearch -all -inline -not -exact $touched $net]
  }
  return [list $removed $touched]
}
