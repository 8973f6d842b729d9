# Takes the pin of every instance of the master off its net. Returns {instance pin net} for each.
proc detach_pins {master_name pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend detached [list $inst $pin_name $net]
      $iterm disconnect
    }
  }
  return $detached
}

# Joins each detached pin to the leaf net of the clock's tree whose driver stands nearest to it.
# A leaf net is one that drives register clock pins and is driven by a buffer or inverter.
proc attach_to_leaves {detached clock} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        dict set leaves [$net getName] [list $net $x $y]
      }
    }
  }
  if {![dict size $leaves]} {
    error "no leaf nets on the tree of $clock"
  }
  foreach item $detached {
    lassign $item inst pin_name old_net
    lassign [[$inst findITerm $pin_name] getAvgXY] found px py
    if {!$found} {
      lassign [$inst getLocation] px py
    }
    set best ""
    set best_distance Inf
    dict for {name leaf} $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$inst findITerm $pin_name] connect $best
    puts [format "%s/%s on %s, driver %.1f um away" [$inst getName] $pin_name [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  }
}

# Mean of a Liberty table row at slew, by linear interpolation between its points.
proc table_at {index values slew} {
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# The tile's clock tree from its Liberty: {index min max} of the rising clock_tree_path tables
# of its clock pin, read from the tile's view among the corner's libraries.
proc tile_clock_tree {lib_files cell pin} {
  foreach file $lib_files {
    if {![string match "*${cell}_*.lib" [file tail $file]]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "no pin $pin in $file"
    }
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind;" $text $start]
      if {![regexp -start $at {cell_rise\(([a-z_0-9]+)\) \x7b\s*values\("([^"]+)"\)} $text -> template values]} {
        error "no $kind table of $cell/$pin in $file"
      }
      lappend tables [split $values ,]
    }
    set pattern "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> index]} {
      error "no template $template in $file"
    }
    return [list [split $index ,] {*}$tables]
  }
  error "no view of $cell among the libraries"
}

# Mean of the early and late arrival of the clock's rising edge at a pin, as clock_arrivals
# gives it for registers; empty if the clock does not reach the pin.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock arrival at each corner: the top's registers, the tiles' registers (clock pin arrival plus
# the tile's own tree from its views, the mean of early and late as for the registers) and the
# macros' clock pins, and the skew between the tiles' registers and the top's.
proc report_slice_clocks {file} {
  global tile_cell tile_clock macro_cell
  set channel [open $file a]
  set libs(slow) $::env(LIB_FILES)
  set libs(fast) $::env(FAST_LIB_FILES)
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell"] -filter "name == $tile_clock"]
  set macros [get_cells -filter "ref_name == $macro_cell"]
  set macro_pins [concat [get_pins -of_objects $macros -filter "name == rclk"] [get_pins -of_objects $macros -filter "name == wclk"]]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    lassign [tile_clock_tree $libs($corner) $tile_cell $tile_clock] index early late
    foreach clock {core_clk axi_clk} {
      set registers($clock) {}
      dict for {pin time} [clock_arrivals $clock $corner] {
        set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        if {$cell ni [list $tile_cell $macro_cell]} {
          dict set registers($clock) $pin $time
        }
      }
    }
    set pins {}
    set tiles {}
    foreach pin $tile_pins {
      set time [pin_arrival $pin core_clk $corner]
      if {$time eq ""} {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      set inside [expr {([table_at $index $early $slew] + [table_at $index $late $slew]) / 2.0}]
      dict set pins [get_full_name $pin] $time
      dict set tiles [get_full_name $pin] [expr {$time + $inside}]
    }
    set macros {}
    foreach pin $macro_pins {
      foreach clock {core_clk axi_clk} {
        set time [pin_arrival $pin $clock $corner]
        if {$time ne ""} {
          dict set macros [get_full_name $pin] $time
        }
      }
    }
    puts $channel "corner $corner"
    puts $channel "  core_clk top     [arrival_summary $registers(core_clk)]"
    puts $channel "  axi_clk          [arrival_summary $registers(axi_clk)]"
    puts $channel "  tile clock pins  [arrival_summary $pins]"
    puts $channel "  tile registers   [arrival_summary $tiles]"
    puts $channel "  core_clk all     [arrival_summary [dict merge $registers(core_clk) $tiles]]"
    puts $channel "  macro clock pins [arrival_summary $macros]"
  }
  close $channel
}

proc mean_register_arrival {clock corner} {
  set values [dict values [clock_arrivals $clock $corner]]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Delays the late clock's tree at its root, one buffer at a time beside the port, until its
# registers' mean arrival at the corner is within tolerance of the reference clock's. Returns
# the number of buffers.
proc delay_clock_root {clock reference corner cell tolerance} {
  set port [get_ports $clock]
  set added 0
  while {1} {
    estimate_parasitics -placement
    set gap [expr {[mean_register_arrival $reference $corner] - [mean_register_arrival $clock $corner]}]
    puts [format "%s behind %s at %s: %.1f" $clock $reference $corner $gap]
    if {$gap < $tolerance || $added >= 40} {
      break
    }
    set net [get_full_name [get_nets -of_objects $port]]
    set bterm [[ord::get_db_block] findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net $net -buffer_cell $cell -location [list $x $y] -buffer_name ${clock}_root_delay \
      -net_name ${clock}_root_delay
    incr added
  }
  return $added
}
