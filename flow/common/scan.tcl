# Replaces each flop of scan_map (plain master name to scan master name) by its scan twin under
# the same name, with the same connections and its scan enable on the named net. The kit's scan
# flops have the plain flop's D, CLK and QN, so nothing else changes.
proc swap_scan_flops {scan_map enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable]
  if {$enable_net eq "NULL"} {
    error "no net $enable for the scan enable"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_map $plain]} {
      continue
    }
    set scan_master [$db findMaster [dict get $scan_map $plain]]
    if {$scan_master eq "NULL"} {
      error "no master [dict get $scan_map $plain]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  global_connect
  return $swapped
}

# The net on an output pin, made if the pin has none.
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Takes a port off its net and puts it on new_net. The cells that drove only the port go.
proc move_output_port {bterm new_net} {
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $new_net
  drop_unread_net $old_net
}

# Destroys a net that no port or input reads, with the buffers, inverters and tie cells that
# drove it, and so on back along their inputs.
proc drop_unread_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ni {CORE_TIELOW CORE_TIEHIGH} && ![regexp {^(BUF|INV)} [$master getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unread_net $input
  }
}

# Stitches every scan flop (a cell with an SI pin) into chains by place. The flops are split by
# x into chains of equal length; in each chain they run in bands of band_height from the south
# edge up, west to east in one band and back in the next. Chain k runs from port
# scan_in[k] to port scan_out[k]. Returns the chain lengths.
proc stitch_scan_chains {chains band_height} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_height]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set ranked {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend ranked [list $row $along $inst]
    }
    # lsort is a stable merge sort, so the second sort keeps each band in its order along x.
    set ranked [lsort -integer -index 1 $ranked]
    set ranked [lsort -integer -index 0 $ranked]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no ports scan_in\[$chain\] and scan_out\[$chain\]"
    }
    set shift_net [$scan_in getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $shift_net
    }
    foreach item $ranked {
      set inst [lindex $item 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $shift_net
      set shift_net [output_net [$inst findITerm QN]]
    }
    move_output_port $scan_out $shift_net
    lappend lengths [llength $ranked]
  }
  return $lengths
}
