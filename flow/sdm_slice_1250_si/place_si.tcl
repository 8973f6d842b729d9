source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
load_stage 5_place
read_constraints

# LONG NETS
if {$repeater_distance > 0} {
  estimate_parasitics -placement
  set_dont_use $weak_drivers
  repair_design -max_wire_length $repeater_distance
  if {!$weak_drivers_everywhere} {
    unset_dont_use $weak_drivers
    set_dont_use $::env(DONT_USE_CELLS)
  }
  detailed_placement
  check_placement
}

# TABLE BUS CHAINS
# Every repeater between a tile bus tree's buffers, and between the launching register and the
# tree's trunk, takes the bus drive, and the launching register the largest flop. The chains are
# then kept from later repairs, which otherwise size the repeaters down again.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  expr {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]] && ![dict exists $::tree $inst]}
}

proc keep {inst cell} {
  if {$::bus_chains && $cell ne "" && [[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr ::swapped
  }
  lappend ::kept_cells [$inst getName]
  set net [output_net $inst]
  if {$net ne "NULL"} {
    lappend ::kept_nets [$net getName]
  }
}

proc strong_cell {inst} {
  expr {[string match INV* [[$inst getMaster] getName]] ? $::bus_inverter_cell : $::bus_repeater_cell}
}

proc keep_bus_chains {} {
global bus_launch_drive swapped kept_cells kept_nets tree
set block [ord::get_db_block]
set tree [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^bus[0-9]+_[ab]} [$inst getName]] && [$inst isFixed]} {
    dict set tree $inst 1
  }
}
set swapped 0
set kept_cells {}
set kept_nets {}
dict for {buffer _} $tree {
  lappend kept_nets [[output_net $buffer] getName]
  set frontier [list [output_net $buffer]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $load]} {
        keep $load [strong_cell $load]
        lappend frontier [output_net $load]
      }
    }
  }
  set driver [net_driver [input_net $buffer]]
  lappend kept_nets [[input_net $buffer] getName]
  while {$driver ne "NULL" && [is_repeater $driver]} {
    keep $driver [strong_cell $driver]
    lappend kept_nets [[input_net $driver] getName]
    set driver [net_driver [input_net $driver]]
  }
  if {$driver ne "NULL" && [[$driver getMaster] isSequential]} {
    regsub {x[0-9]+_} [[$driver getMaster] getName] "x${bus_launch_drive}_" launch
    keep $driver $launch
  }
}
set kept_cells [lsort -unique $kept_cells]
set kept_nets [lsort -unique $kept_nets]
if {$::bus_chains} {
  set_dont_touch [get_cells $kept_cells]
  set_dont_touch [get_nets $kept_nets]
}
puts "table bus chains: [dict size $tree] tree buffers, [llength $kept_cells] cells kept, $swapped resized, [llength $kept_nets] nets kept"
}

if {$bus_chains || $bus_spacing} {
  keep_bus_chains
  detailed_placement
  check_placement
}

# TABLE BUS SPACING
# The bus nets keep a free track on each side on every layer.
if {$bus_spacing} {
  create_ndr -name bus_spacing -spacing $bus_spacing_rule
  foreach net $kept_nets {
    assign_ndr -ndr bus_spacing -net $net
  }
  puts "table bus spacing: [llength $kept_nets] nets"
}

save_stage 5_place
write_verilog -remove_cells [list $tap_cell] $results/5_place.v
report_stage 5_place
