# Scan chain i enters at scan_in[i], runs through chain i%2 of tile i/2 and then through a
# segment of the top's flops, and leaves at scan_out[i]. Each segment follows a route from its
# tile's scan_out pin to the scan ports at the west end of spine B: along its own spine, and
# for spine A down the vertical spine first. Every flop joins the chain whose route passes
# nearest, within an even share of the flops, and each segment is ordered along its route, so
# that it ends at the flops beside its port. Sourced by place.tcl after the first global
# placement, with flow/common/scan.tcl.

# Position of (x, y) along a route of points: {distance along the route, distance off it, and
# that distance signed by the side}.
proc route_position {route x y} {
  set best_off Inf
  set best_along 0.0
  set best_side 0.0
  set start 0.0
  foreach {x0 y0} [lrange $route 0 end-2] {x1 y1} [lrange $route 2 end] {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {hypot($dx, $dy)}]
    set t 0.0
    if {$length > 0} {
      set t [expr {max(0.0, min(1.0, (($x - $x0) * $dx + ($y - $y0) * $dy) / ($length * $length)))}]
    }
    set off [expr {hypot($x - $x0 - $t * $dx, $y - $y0 - $t * $dy)}]
    if {$off < $best_off} {
      set best_off $off
      set best_along [expr {$start + $t * $length}]
      set best_side [expr {$dx * ($y - $y0) - $dy * ($x - $x0) < 0 ? -$off : $off}]
    }
    set start [expr {$start + $length}]
  }
  list $best_along $best_off $best_side
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops {inst along side} along a route in steps of band (dbu), crossing the route one
# way in a step and back in the next.
proc order_along {flops band} {
  set ranked {}
  foreach flop $flops {
    lassign $flop inst along side
    set step [expr {int($along / $band)}]
    lappend ranked [list $step [expr {$step % 2 ? -$side : $side}] $inst]
  }
  set ranked [lsort -real -index 1 $ranked]
  lmap item [lsort -integer -index 0 $ranked] { lindex $item 2 }
}

# Orders instances by nearest neighbour, from the point (x, y).
proc order_nearest {insts x y} {
  set left [lmap inst $insts { list $inst {*}[inst_centre $inst] }]
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $left {
      lassign $item inst ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Connects each element's scan input to the output before it. Elements are {inst input output}.
proc link_chain {net elements} {
  foreach element $elements {
    lassign $element inst input output
    set iterm [$inst findITerm $input]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [output_net [$inst findITerm $output]]
  }
  return $net
}

# Puts an output port on the chain's last net. The port keeps the buffer that it was given
# before placement, whose input is moved from the constant that the RTL drove to the chain.
proc connect_scan_out {bterm net} {
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$port_net getITerms]] != 1} {
    move_output_port $bterm $net
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      drop_unread_net $old_net
    }
  }
}

proc lockup_latch {name cell clock_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no master $cell for the lockup latch"
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [$block findNet $clock_net]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

proc stitch_top_chains {chains tile_chains spine_middle die_middle band tie tail lockup_cell order_file} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band]
  set tie [ord::microns_to_dbu $tie]

  # FLOPS BY CLOCK
  set axi_cells [dict create]
  foreach cell [all_registers -clock [get_clocks axi_clk] -cells] {
    dict set axi_cells [sta::sta_to_db_inst $cell] 1
  }
  set core_flops {}
  set axi_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[dict exists $axi_cells $inst]} {
      lappend axi_flops $inst
    } else {
      lappend core_flops $inst
    }
  }

  # ROUTES
  set port_x 0
  set port_y [dict get $spine_middle b]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set t [expr {$chain / $tile_chains}]
    set tile [$block findInst "g_tile\[$t\].u_tile"]
    if {$tile eq "NULL"} {
      error "no tile g_tile\[$t\].u_tile for chain $chain"
    }
    set pin [$tile findITerm "scan_out\[[expr {$chain % $tile_chains}]\]"]
    lassign [$pin getAvgXY] found x y
    set tile_pin($chain) $pin
    set spine [expr {$t >> 3 ? "b" : "a"}]
    set y_spine [dict get $spine_middle $spine]
    if {$spine eq "a"} {
      set route($chain) [list $x $y $x $y_spine $die_middle $y_spine $die_middle $port_y $port_x $port_y]
    } else {
      set route($chain) [list $x $y $x $y_spine $port_x $port_y]
    }
  }

  # LOCKUP SEGMENT
  # The register port's flops form the first part of one spine A chain's segment. A lockup latch
  # on core_clk stands before them and one on axi_clk after them, each open while its clock is
  # low, so that a bit crossing between the two trees changes half a shift cycle after the edge
  # that launched it and cannot race the other tree's edge.
  lassign {0 0} axi_x axi_y
  foreach inst $axi_flops {
    lassign [inst_centre $inst] x y
    set axi_x [expr {$axi_x + $x / double([llength $axi_flops])}]
    set axi_y [expr {$axi_y + $y / double([llength $axi_flops])}]
  }
  set axi_chain -1
  set best Inf
  for {set chain 0} {$chain < $chains / 2} {incr chain} {
    lassign [$tile_pin($chain) getAvgXY] found x y
    set distance [expr {abs($x - $axi_x) + abs($y - $axi_y)}]
    if {$distance < $best} {
      set best $distance
      set axi_chain $chain
    }
  }
  lassign [$tile_pin($axi_chain) getAvgXY] found pin_x pin_y
  set axi_order [order_nearest $axi_flops $pin_x $pin_y]
  set latch_in [lockup_latch scan_lockup_core $lockup_cell core_clk {*}[inst_centre [lindex $axi_order 0]]]
  set latch_out [lockup_latch scan_lockup_axi $lockup_cell axi_clk {*}[inst_centre [lindex $axi_order end]]]
  global_connect

  # SHARES
  # Flops are handed out in order of regret, the one that loses most by its second choice
  # first, each to its nearest route with room. Where routes run together, within tie of
  # each other, the flop goes to the one with most room, so that every chain takes flops all
  # along its route and the shared part next to the ports is spread over all of them. Segments
  # are as even as the lockup segment allows: the chain that holds it takes that many fewer
  # core flops.
  set total [expr {[llength $core_flops] + [llength $axi_flops] + 2}]
  set share [expr {($total + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set room($chain) $share
    set members($chain) {}
  }
  set room($axi_chain) [expr {$share - [llength $axi_flops] - 2}]

  # TAILS
  # Each segment ends in the flops nearest to the scan ports, which are shared out by height
  # in the order of the ports, so that the last wire to every scan_out port is short.
  set ports {}
  set port_y 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    lappend ports [list $chain [$box yMin]]
    set port_y [expr {$port_y + [$box yMin] / double($chains)}]
  }
  set by_distance [lsort -real -index 1 [lmap inst $core_flops {
    lassign [inst_centre $inst] x y
    list $inst [expr {$x + abs($y - $port_y)}] $y
  }]]
  set tail_flops [lsort -integer -index 2 [lrange $by_distance 0 [expr {$tail * $chains - 1}]]]
  set index 0
  foreach port [lsort -integer -index 1 $ports] {
    set chain [lindex $port 0]
    set tail_members($chain) [lmap item [lrange $tail_flops $index [expr {$index + $tail - 1}]] { lindex $item 0 }]
    incr room($chain) -$tail
    incr index $tail
  }
  set in_tail [dict create]
  foreach item $tail_flops {
    dict set in_tail [lindex $item 0] 1
  }

  set candidates {}
  foreach inst $core_flops {
    if {[dict exists $in_tail $inst]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set choices {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      lassign [route_position $route($chain) $x $y] along off side
      lappend choices [list $off $chain $along $side]
    }
    set choices [lsort -real -index 0 $choices]
    set regret [expr {[lindex $choices 1 0] - [lindex $choices 0 0]}]
    lappend candidates [list $regret $inst $choices]
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate regret inst choices
    set taken ""
    set nearest ""
    foreach choice $choices {
      lassign $choice off chain along side
      if {$room($chain) <= 0} {
        continue
      }
      if {$nearest eq ""} {
        set nearest $off
      }
      if {$off > $nearest + $tie} {
        break
      }
      if {$taken eq "" || $room($chain) > $room([lindex $taken 1])} {
        set taken $choice
      }
    }
    lassign $taken off chain along side
    incr room($chain) -1
    lappend members($chain) [list $inst $along $side]
  }

  # STITCH
  set channel [open $order_file w]
  puts $channel "chain\tposition\tkind\tname\tinput\toutput"
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no ports scan_in\[$chain\] and scan_out\[$chain\]"
    }
    set elements {}
    if {$chain == $axi_chain} {
      lappend elements [list $latch_in D Q latch]
      foreach inst $axi_order {
        lappend elements [list $inst SI QN flop]
      }
      lappend elements [list $latch_out D Q latch]
    }
    foreach inst [order_along $members($chain) $band] {
      lappend elements [list $inst SI QN flop]
    }
    set last [lindex $elements end 0]
    lassign [inst_centre $last] x y
    foreach inst [order_nearest $tail_members($chain) $x $y] {
      lappend elements [list $inst SI QN flop]
    }
    set net [link_chain [output_net $tile_pin($chain)] $elements]
    connect_scan_out $scan_out $net

    set tile_name [plain_name [$tile_pin($chain) getInst]]
    set tile_chain [expr {$chain % $tile_chains}]
    puts $channel "$chain\t0\tport\t[$scan_in getName]\t-\t-"
    puts $channel "$chain\t1\ttile\t$tile_name\tscan_in\[$tile_chain\]\tscan_out\[$tile_chain\]"
    set position 2
    foreach element $elements {
      lassign $element inst input output kind
      puts $channel "$chain\t$position\t$kind\t[plain_name $inst]\t$input\t$output"
      incr position
    }
    puts $channel "$chain\t$position\tport\t[$scan_out getName]\t-\t-"
    lappend lengths [llength $elements]
  }
  close $channel
  set_dont_touch [get_cells [list [$latch_in getName] [$latch_out getName]]]
  puts "scan chains: lockup segment on chain $axi_chain ([llength $axi_flops] axi_clk flops)"
  return $lengths
}
