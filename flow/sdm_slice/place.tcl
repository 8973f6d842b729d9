source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/scan.tcl
source $::env(FLOW_DIR)/chains.tcl
load_stage 4_scan
read_constraints

# FENCES
# Each fence takes the registers of its modules by name. Synthesis names no other cell after its
# module, so each fence also takes the gates in the fan-in of its registers, back to the next
# register, macro, tile or port. A gate that two fences reach (resets, enables) joins neither.
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc fence_registers {modules} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[lindex [split [plain_name $inst] .] 0] in $modules ? $inst : [continue]}
  }
}

proc fanin_gates {seeds} {
  set found [dict create]
  set frontier $seeds
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set gate [$driver getInst]
          set master [$gate getMaster]
          if {[$master getType] ne "CORE" || [$master isSequential] || [dict exists $found $gate]} {
            continue
          }
          dict set found $gate 1
          lappend next $gate
        }
      }
    }
    set frontier $next
  }
  dict keys $found
}

set block [ord::get_db_block]
set owner [dict create]
dict for {name modules} $fences {
  set registers($name) [fence_registers $modules]
  if {![llength $registers($name)]} {
    error "fence $name holds no instance of $modules"
  }
  foreach gate [fanin_gates $registers($name)] {
    dict set owner $gate [expr {[dict exists $owner $gate] ? "" : $name}]
  }
}
foreach name [dict keys $fences] {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    error "the floorplan has no fence $name"
  }
  foreach inst $registers($name) {
    $group addInst $inst
  }
}
dict for {gate name} $owner {
  if {$name ne "" && [$gate getGroup] eq "NULL"} {
    [$block findGroup $name] addInst $gate
    incr gates($name)
  }
}
foreach name [dict keys $fences] {
  puts [format "fence %s: %d registers, %d gates" $name [llength $registers($name)] \
    [expr {[info exists gates($name)] ? $gates($name) : 0}]]
}

# FIXED PLACES
# Cells placed by hand are fixed at the free site nearest to their aim, in rows clear of taps,
# of cells already fixed and of the fences.
proc init_sites {} {
  global sites taken
  set block [ord::get_db_block]
  set sites [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend sites [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  array unset taken
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      set box [$inst getBBox]
      if {[dict exists $sites [$box yMin]]} {
        lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict for {y segments} $sites {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
          lappend taken($y) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

proc free_x {y segment x width step reach} {
  global taken
  lassign $segment x0 x1 row
  set start [expr {($x - $x0) / $step * $step + $x0}]
  for {set shift 0} {$shift * $step <= $reach} {incr shift} {
    foreach candidate [list [expr {$start + $shift * $step}] [expr {$start - $shift * $step}]] {
      if {$candidate < $x0 || $candidate + $width > $x1} {
        continue
      }
      set clear 1
      if {[info exists taken($y)]} {
        foreach interval $taken($y) {
          if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# Fixes the instance with its centre nearest to (x, y) in dbu, in the nearest row with room.
proc fix_near {inst x y {reach 20000}} {
  global sites taken
  set width [[$inst getMaster] getWidth]
  set ranked [lsort -integer -index 0 [lmap row_y [dict keys $sites] { list [expr {abs($row_y - $y)}] $row_y }]]
  foreach item $ranked {
    lassign $item distance row_y
    if {$distance > $reach} {
      break
    }
    foreach segment [dict get $sites $row_y] {
      set row [lindex $segment 2]
      set found [free_x $row_y $segment [expr {$x - $width / 2}] $width [[$row getSite] getWidth] $reach]
      if {$found ne ""} {
        lappend taken($row_y) [list $found [expr {$found + $width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $found $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

# The middle of a spine, in dbu, between the tiles above and below it.
proc spine_middle {upper_tile lower_tile} {
  set block [ord::get_db_block]
  expr {([[[$block findInst $lower_tile] getBBox] yMax] + [[[$block findInst $upper_tile] getBBox] yMin]) / 2}
}

set block [ord::get_db_block]
set middle(a) [spine_middle {g_tile[0].u_tile} {g_tile[4].u_tile}]
set middle(b) [spine_middle {g_tile[8].u_tile} {g_tile[12].u_tile}]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

# PORT BUFFERS
# Put in before placement, so that the pass-through's buffers can be fixed with its registers.
buffer_ports

# PASS-THROUGH
# Bit b of a stage stands along the middle of its spine at the x of its pins, since dfb_in[b] and
# dfb_out[b] share one x. Its register, the port buffer and the inverter behind the register are
# fixed there, and the wires from spine to spine and from spine to pin run straight down on M7
# over the tiles, unbuffered, because a repeater could only stand beside the tiles. Left to
# placement, the registers were shuffled along the band up to 280 um from their pins, and the
# router reached the pins round the tiles from buffers beside them.
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc single_load {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] != 1} {
    error "net [$net getName] has [llength $loads] loads"
  }
  lindex $loads 0
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

init_sites
set pass_inverter [[ord::get_db] findMaster $pass_inverter_cell]
foreach {spine module prefix} {a u_dfb_stage_a dfb_in b u_dfb_stage_b dfb_out} {
  set fixed 0
  foreach inst [$block getInsts] {
    if {![regexp "^${module}\\.data\\\[(\[0-9\]+)\\\]" [plain_name $inst] -> bit]} {
      continue
    }
    set port [$block findBTerm "$prefix\[$bit\]"]
    set x [pin_x $port]
    set y [expr {$middle($spine) + ($bit % 3 - 1) * $row_h}]
    fix_near $inst $x $y
    set after [single_load [driven_net $inst]]
    if {$spine eq "a"} {
      # The inverter after stage A drives the long wire to stage B.
      if {[string match INV* [[$after getMaster] getName]]} {
        $after swapMaster $pass_inverter
      }
      fix_near $after $x [expr {$y + 3 * $row_h}]
      set_dont_touch [get_nets [[driven_net $after] getName]]
      fix_near [single_load [$port getNet]] $x [expr {$y + 4 * $row_h}]
    } else {
      fix_near $after $x [expr {$y - 3 * $row_h}]
      set buffer [single_load [driven_net $after]]
      fix_near $buffer $x [expr {$y - 4 * $row_h}]
    }
    set_dont_touch [get_nets [[$port getNet] getName]]
    incr fixed
  }
  puts "pass-through $module: $fixed bits fixed under their pins"
}

# CORE RESET
# Synthesis gives the core reset one inverter tree for all its loads, and placement puts that
# tree beside the configuration registers and the control line in the vertical spine, where
# all loads but one stand. The input stage's valid register at the west end of spine A was then
# reached through the vertical spine and back, about 350 um for a register 30 um from the pin.
# The gates of the west stages that take the reset are fed from the port's buffer instead,
# through an inverter of their own where the tree inverted the reset an odd number of times.
proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }
proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

# {gate input iterm, inversions from the port} of every gate that the tree of net feeds.
proc reset_tree_loads {net inversions} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_inverter $inst] || [is_buffer $inst]} {
      set next [expr {$inversions + [is_inverter $inst]}]
      lappend loads {*}[reset_tree_loads [driven_net $inst] $next]
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  return $loads
}

proc west_stage_gate {inst modules} {
  set ends [get_fanout -from [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] \
    -endpoints_only -flat]
  if {![llength $ends]} {
    return 0
  }
  foreach pin $ends {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp "^([join $modules |])\\." $name]} {
      return 0
    }
  }
  return 1
}

set reset_net [driven_net [single_load [[$block findBTerm core_rst_n] getNet]]]
set reset_inverter [[ord::get_db] findMaster $reset_inverter_cell]
set rewired 0
foreach load [reset_tree_loads $reset_net 0] {
  lassign $load iterm inversions
  set gate [$iterm getInst]
  if {![west_stage_gate $gate $reset_west_modules]} {
    continue
  }
  $iterm disconnect
  if {$inversions % 2} {
    set inverter [odb::dbInst_create $block $reset_inverter reset_west_$rewired]
    set inverted [odb::dbNet_create $block reset_west_${rewired}_n]
    [$inverter findITerm A] connect $reset_net
    [$inverter findITerm Y] connect $inverted
    $iterm connect $inverted
  } else {
    $iterm connect $reset_net
  }
  incr rewired
}
puts "core reset: $rewired gates of the west stages fed from the port"

# TILE BUSES
# Every bit that reaches the tiles of more than one spine half is split into a tree along the
# spines: a buffer in the junction of each spine, and from it a buffer for each column, first
# the inner and then the outer one, in the middle of the spine at the x of the column's pins. A
# column's two tiles are mirrored about the spine, so its buffer drives two pins straight up
# and down. Left to itself, repair chained the buffers of such a net through the tiles in turn.
# A buffer for each spine half at its mean x made the inner column's bits run out to the middle
# of the half and back, 140 ps late on global routes. The tree's buffers are fixed in place,
# and repair repeats the branches between them.
proc mean_x {pins} {
  set sum 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "pin [get_full_name $pin] has no place"
    }
    incr sum $x
  }
  expr {$sum / [llength $pins]}
}

proc tree_buffer {net pins cell x y name} {
  set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_out]
  lappend ::tree_buffers $buffer
  fix_near [sta::sta_to_db_inst $buffer] $x $y
  get_pins -of_objects $buffer -filter "direction == input"
}

proc bus_y {spine index} {
  expr {$::middle($spine) + ($index % $::bus_levels - $::bus_levels / 2) * $::bus_level_rows * $::row_h}
}

set bus_loads [dict create]
foreach tile [get_cells -filter "ref_name == sdm_tile"] {
  regexp {g_tile\[([0-9]+)\]} [get_full_name $tile] -> t
  set spine [expr {$t >> 3 ? "b" : "a"}]
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[regexp $bus_tree_pins [get_property $pin lib_pin_name]]} {
      dict lappend bus_loads [get_full_name [get_nets -of_objects $pin]] $spine [expr {$t & 3}] $pin
    }
  }
}

# Columns from the junction outward on each side.
set sides {west {1 0} east {2 3}}
set tree_buffers {}
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set trees 0
dict for {net loads} $bus_loads {
  set columns [dict create]
  set halves [dict create]
  foreach {spine column pin} $loads {
    dict lappend columns $spine$column $pin
    dict set halves $spine[expr {$column >> 1}] 1
  }
  if {[dict size $halves] < 2} {
    continue
  }
  incr trees
  foreach spine {a b} {
    set feeds {}
    dict for {side order} $sides {
      set next {}
      foreach column [lreverse $order] {
        if {![dict exists $columns $spine$column]} {
          continue
        }
        set pins [dict get $columns $spine$column]
        set next [tree_buffer $net [concat $pins $next] $bus_leaf_cell [mean_x $pins] [bus_y $spine $trees] \
          bus${trees}_$spine$column]
      }
      if {[llength $next]} {
        lappend feeds $next
      }
    }
    if {[llength $feeds]} {
      tree_buffer $net $feeds $bus_trunk_cell $die_middle [bus_y $spine $trees] bus${trees}_$spine
    }
  }
}
set_dont_touch $tree_buffers
puts "tile bus trees: $trees, [llength $tree_buffers] buffers"

# REPAIR SETTINGS
# The top's own cells fill under a tenth of the free rows, so area is cheap against period.
set_opt_config -area_per_period $repair_area_per_period
set_effort $repair_effort

# GLOBAL PLACEMENT
run_hook pre_global_place
global_placement {*}$place_options -density $place_density

# SCAN CHAINS
# Stitched once the flops have places, so that each top segment follows its route to the ports.
set lengths [stitch_top_chains $scan_chains $tile_scan_chains [dict create a $middle(a) b $middle(b)] $die_middle \
  $scan_step $scan_tie $scan_tail $lockup_cell $reports/5_place_chains.tsv]
puts "scan chains, top segments: $lengths"

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
# With ideal clocks the repair keeps a margin for the tree. The 5% derates on about 480 ps of
# tree at SS cost 45 to 50 ps between registers whose clock paths part near the root, and port
# paths, timed from the late arrival of the registers' mean, up to 70 ps.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

save_stage 5_place
write_verilog -remove_cells [list $tap_cell] $results/5_place.v
report_stage 5_place

# TIMING WITH A TRIAL CLOCK TREE
build_trial_clock_tree
report_clock_estimate 5_place_clock
