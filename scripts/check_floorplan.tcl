# TARGETS
# Per level: the utilization band, the pin edge and the scan chains. The tile starts at 56%
# after the scan swap, and port buffers and repair add a few points by placement. Above 62%
# the clock tree and hold buffers lack room, and below 52% the tile is larger than it needs.
# The routing and supply layers come from the level's locked limits (LIMITS_FILE, by default
# signoff/LEVEL.limits.toml), the rest from its settings.
set targets {
  sdm_tile {
    utilization {52.0 62.0}
    pin_edge bottom
    chains 2
    checks {outline utilization pins layers keepouts scan}
  }
}

set level $::env(DESIGN_NAME)
set root [pwd]
source $::env(FLOW_DIR)/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS_DIR)/5_place.def"}]
if {![dict exists $targets $level]} {
  puts "FAIL targets: no floorplan targets for $level"
  exit 1
}
set target [dict get $targets $level]

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} { ord::dbu_to_microns $dbu }

# LIMITS
proc limit_value {file table key} {
  set found ""
  set current ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> current]} {
      continue
    }
    if {$current eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> found]} {
      break
    }
  }
  close $channel
  if {$found eq ""} {
    error "$file has no $key in \[$table\]"
  }
  return $found
}
set limits_file [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) : "$root/signoff/$level.limits.toml"}]
if {![file readable $limits_file]} {
  puts "FAIL limits: no limits file $limits_file"
  exit 1
}
puts "FLOORPLAN limits [file tail $limits_file]"
set top_layer [limit_value $limits_file routing top_layer]
set top_supply_layer [limit_value $limits_file routing top_supply_layer]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# OUTLINE
proc check_outline {} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set row [lindex [$::block getRows] 0]
  set site [$row getSite]
  set width [expr {$::die_sites * [$site getWidth]}]
  set height [expr {$::die_rows * [$site getHeight]}]
  verdict outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == $width && [$die dy] == $height}] \
    [format "die %.3f x %.3f um, settings %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um $width] [um $height]]
  set margin_x [expr {$::core_margin_sites * [$site getWidth]}]
  set margin_y [expr {$::core_margin_rows * [$site getHeight]}]
  set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
    [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
  verdict core_margin [expr {$margins eq [list $margin_x $margin_x $margin_y $margin_y]}] \
    "left, right, bottom, top [lmap margin $margins { um $margin }] um"
}

# UTILIZATION
# Cells and taps over the core, fill and decap aside, as sign-off counts it.
proc check_utilization {band} {
  set core [$::block getCoreArea]
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  lassign $band least most
  verdict utilization [expr {$percent >= $least && $percent <= $most}] \
    [format "%.2f %% of the core, target %.1f to %.1f %%" $percent $least $most]
}

# PINS
# Every signal port has one placed pin, on the target edge and on one of the settings' layers.
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc on_edge {box edge} {
  set die [$::block getDieArea]
  switch $edge {
    bottom { return [expr {[$box yMin] == [$die yMin]}] }
    top { return [expr {[$box yMax] == [$die yMax]}] }
    left { return [expr {[$box xMin] == [$die xMin]}] }
    right { return [expr {[$box xMax] == [$die xMax]}] }
  }
  error "no edge $edge"
}

proc check_pins {edge} {
  set layers [concat $::pin_layers_vertical $::pin_layers_horizontal]
  set unplaced {}
  set off_edge {}
  set off_layer {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set boxes [pin_boxes $bterm]
    if {![llength $boxes]} {
      lappend unplaced [$bterm getName]
      continue
    }
    foreach box $boxes {
      if {![on_edge $box $edge]} {
        lappend off_edge [$bterm getName]
      }
      if {[[$box getTechLayer] getName] ni $layers} {
        lappend off_layer [$bterm getName]
      }
    }
  }
  verdict pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] of $count signal ports without a pin [lrange $unplaced 0 4]"
  verdict pin_edge [expr {![llength $off_edge]}] "[llength $off_edge] of $count off the $edge edge [lrange $off_edge 0 4]"
  verdict pin_layers [expr {![llength $off_layer]}] "[llength $off_layer] of $count off [join $layers {, }] [lrange $off_layer 0 4]"
}

# LAYERS
# The flow's routing range and the supply pins against the limits; no wire or pin above them.
proc check_layers {} {
  verdict routing_range [expr {$::max_routing_layer eq $::top_layer}] \
    "settings route $::min_routing_layer to $::max_routing_layer, clocks from $::min_clock_layer, limit $::top_layer"
  verdict supply_pin_layer [expr {$::supply_pin_layer eq $::top_supply_layer}] \
    "settings put supply pins on $::supply_pin_layer, limit $::top_supply_layer"
  set signal_top [routing_level $::top_layer]
  set supply_top [routing_level $::top_supply_layer]
  set high_pins {}
  set supply_pins 0
  foreach bterm [$::block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach box [pin_boxes $bterm] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > ($supply ? $supply_top : $signal_top)} {
        lappend high_pins [$bterm getName]
      }
      if {$supply && [[$box getTechLayer] getName] eq $::supply_pin_layer} {
        incr supply_pins
      }
    }
  }
  verdict pins_below_limit [expr {![llength $high_pins]}] "[llength $high_pins] pins above the limits [lrange $high_pins 0 4]"
  verdict supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $::supply_pin_layer"
  set high_wires 0
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
          incr high_wires
        }
      }
    }
  }
  verdict supply_wires [expr {$high_wires == 0}] "$high_wires supply shapes above $::top_supply_layer"
}

# KEEP-OUTS
# Cells stay inside the core, clear of the margin, and no pin sits on a supply shape of its layer.
proc check_keepouts {} {
  set core [$::block getCoreArea]
  set outside {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  verdict cells_in_core [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 4]"
  set supply_boxes {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL"} {
          dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set touching {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach box [pin_boxes $bterm] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $supply_boxes $layer]} {
        continue
      }
      foreach other [dict get $supply_boxes $layer] {
        lassign $other x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          lappend touching [$bterm getName]
          break
        }
      }
    }
  }
  verdict pins_clear_of_supply [expr {![llength $touching]}] "[llength $touching] pins on supply shapes [lrange $touching 0 4]"
}

# SCAN
# Every flop is a scan flop, the chains run from scan_in[k] to scan_out[k] through every flop
# once and are balanced, and every scan enable pin hangs on the scan_en port's tree.
proc passes_through {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKBUF|CKINV|HB)} [$master getName]]} {
    return 0
  }
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  return [expr {[llength $inputs] == 1}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net, through buffers and inverters: {iterm ...} and {bterm ...} entries.
proc loads_through {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list bterm $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_through $inst]} {
        lappend queue [output_of $inst]
      } else {
        lappend found [list iterm $iterm]
      }
    }
  }
  return $found
}

proc check_scan {chains} {
  set flops {}
  set plain {}
  set enables {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_map [$master getName]]} {
      lappend plain [$inst getName]
    }
    if {[$inst findITerm SI] ne "NULL"} {
      dict set flops [$inst getName] 0
    }
    set enable [$inst findITerm SE]
    if {$enable ne "NULL"} {
      lappend enables $enable
    }
  }
  verdict scan_flops [expr {![llength $plain] && [dict size $flops] > 0}] \
    "[dict size $flops] scan flops, [llength $plain] flops left without scan [lrange $plain 0 4]"

  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$::block findBTerm "scan_in\[$chain\]"]
    set scan_out "scan_out\[$chain\]"
    if {$scan_in eq "NULL"} {
      lappend broken "no port scan_in\[$chain\]"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {!$ended} {
      set next {}
      foreach load [loads_through $net] {
        lassign $load kind term
        if {$kind eq "bterm" && [$term getName] eq $scan_out} {
          set ended 1
        } elseif {$kind eq "iterm" && [[$term getMTerm] getName] eq "SI"} {
          lappend next [$term getInst]
        }
      }
      if {$ended && ![llength $next]} {
        break
      }
      if {[llength $next] != 1 || $ended} {
        lappend broken "chain $chain forks or stops after $length flops"
        break
      }
      set inst [lindex $next 0]
      if {![dict exists $flops [$inst getName]] || [dict get $flops [$inst getName]]} {
        lappend broken "chain $chain meets [$inst getName] twice"
        break
      }
      dict set flops [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set missed [llength [lmap {name seen} $flops { expr {$seen ? [continue] : $name} }]]
  set balanced [expr {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
  verdict scan_chains [expr {![llength $broken] && $missed == 0 && $balanced}] \
    "lengths [join $lengths { and }], $missed flops in no chain [join $broken {; }]"

  set enable_port [$::block findBTerm $::scan_enable]
  set reached {}
  if {$enable_port ne "NULL"} {
    foreach load [loads_through [$enable_port getNet]] {
      lassign $load kind term
      if {$kind eq "iterm"} {
        dict set reached [$term getId] 1
      }
    }
  }
  set loose [llength [lmap enable $enables { expr {[dict exists $reached [$enable getId]] ? [continue] : $enable} }]]
  verdict scan_enable [expr {$loose == 0 && [llength $enables] > 0}] \
    "[llength $enables] SE pins of scan flops and clock gates, $loose not on $::scan_enable"
}

# RUN
puts "floorplan check of $level on $def_file"
foreach check [dict get $target checks] {
  switch $check {
    outline { check_outline }
    utilization { check_utilization [dict get $target utilization] }
    pins { check_pins [dict get $target pin_edge] }
    layers { check_layers }
    keepouts { check_keepouts }
    scan { check_scan [dict get $target chains] }
    default { verdict $check 0 "no such check" }
  }
}
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
