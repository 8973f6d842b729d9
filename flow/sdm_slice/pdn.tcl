source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
load_stage 2_floorplan
read_constraints

proc strap_options {strap} {
  concat {*}[lmap {key value} $strap { list -$key $value }]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 carry no straps, so that the spines keep their M6 tracks for the table and result
# buses and the pass-through keeps M7 over the tiles. The M5 straps reach the M8 mesh through
# via stacks, which are redrawn below. Cut pitches on M8 to M9 keep the deck's cut spacing
# (V8 0.057 um), which the default via arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -min_width_layers {M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# The tile's supply pins are its M6 straps, and each crossing with an M9 strap of its net gets
# a stack through M7 and M8, with minimum-width pads on M7 and M8 and the cut pitch set in both
# directions (V6 cuts stood closer than 0.045 um in the first sign-off run). Over the tile, M8
# straps lie in the bands between the tile's pairs of M6 pins, at least 1.5 um from the stacks'
# M8 pads, and join every M9 strap that they cross, so that current spreads across the tile on
# M8 as well as along M9. The bands depend on the tile's orientation, so each orientation has
# a grid of its own.
proc tile_m8_offset {master orient} {
  # Centre of the lowest band between the master's M6 supply pins that holds a whole strap,
  # measured from the bottom of an instance in the given orientation.
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {$orient eq "MX"} {
          lappend pins [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
        } else {
          lappend pins [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  # The pins repeat at the strap step (width and spacing, 5.4 um), so the band found between
  # the first two pairs is moved down by whole steps while a strap still fits above the edge.
  set half [ord::microns_to_dbu [expr {[dict get $::tile_m8_strap width] / 2.0}]]
  set step [ord::microns_to_dbu [expr {[dict get $::tile_m8_strap width] + [dict get $::tile_m8_strap spacing]}]]
  set top -1
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin low high
    set centre [expr {($top + $low) / 2}]
    if {$top >= 0 && $low - $top >= 2 * $half} {
      while {$centre - $step - $half >= 0} {
        set centre [expr {$centre - $step}]
      }
      return [ord::dbu_to_microns $centre]
    }
    set top [expr {max($top, $high)}]
  }
  error "no M8 band between the M6 supply pins of [$master getName]"
}
set tile_master [[ord::get_db] findMaster $tile_cell]
foreach orient {R0 MX} {
  define_pdn_grid -name tile_$orient -macro -cells "^$tile_cell\$" -orient $orient -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid tile_$orient -layer M8 {*}[strap_options $tile_m8_strap] \
    -offset [tile_m8_offset $tile_master $orient]
  add_pdn_connect -grid tile_$orient -layers {M6 M9} -cut_pitch {0.114 0.114} -min_width_layers {M7 M8}
  add_pdn_connect -grid tile_$orient -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# TABLE MACROS
# The macro's supply pins cross it on M4. Straps of its own on M5 join them to the M8 mesh
# through the stacks drawn below.
define_pdn_grid -name table -macro -cells "^$macro_cell\$" -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid table -layer M5 {*}[strap_options $macro_m5_strap]
add_pdn_connect -grid table -layers {M4 M5}

pdngen

# STACKS FROM M5 TO M8
# The flow's stacks from M5 to M8 have single V5 and V6 cuts under minimum-width pads. Each is
# replaced by three via arrays, V5, V6 and V7, one above the other, with pads on M6 and M7 of
# one size: as wide as the M5 strap and as tall as the cut rows. The pads neither bend nor
# exceed the deck's maximum widths (0.64 um on M6 and M7), every cut is enclosed by 11 nm or
# more on two opposite sides, and the cut pitch of 0.078 um keeps the spacing of V5
# (0.033 um), V6 (0.045 um) and V7 (0.046 um). Over the table macros, the M8 straps, which the
# flow ends at its last stack, are first carried across the macro to 0.4 um from its outer
# edge, and every crossing of a macro strap with an M8 strap of its net gets a stack.
proc stack_vias {width columns rows} {
  # The three vias for an M5 strap of the given width (dbu): {V5 V6 V7}.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pitch [ord::microns_to_dbu 0.078]
  set cut [ord::microns_to_dbu 0.032]
  set enclosure [ord::microns_to_dbu 0.011]
  set half_w [expr {$width / 2}]
  set half_h [expr {($rows * $cut + ($rows - 1) * ($pitch - $cut)) / 2 + $enclosure}]
  set vias {}
  foreach {cut_layer below above cut_w} [list V5 M5 M6 [ord::microns_to_dbu 0.024] V6 M6 M7 $cut V7 M7 M8 $cut] {
    set name "stack_${cut_layer}_${width}_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      foreach layer [list $below $above] {
        odb::dbBox_create $via [$tech findLayer $layer] -$half_w -$half_h $half_w $half_h
      }
      for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
          set x [expr {(2 * $i - $columns + 1) * $pitch / 2}]
          set y [expr {(2 * $j - $rows + 1) * $pitch / 2}]
          odb::dbBox_create $via [$tech findLayer $cut_layer] [expr {$x - $cut_w / 2}] [expr {$y - $cut / 2}] \
            [expr {$x + $cut_w / 2}] [expr {$y + $cut / 2}]
        }
      }
    }
    lappend vias $via
  }
  return $vias
}

proc sbox_layers {sbox} {
  if {[$sbox isVia]} {
    set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
    return [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
  }
  return [[$sbox getTechLayer] getName]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc instance_boxes {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set block [ord::get_db_block]
set tiles [instance_boxes $tile_cell]
set macros [instance_boxes $macro_cell]
set clearance [ord::microns_to_dbu 0.4]
set stacks 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set m5 {}
  set m8 {}
  set places {}
  set old {}
  foreach each [$net getSWires] {
    foreach sbox [$each getWires] {
      set layers [sbox_layers $sbox]
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[inside_any $x $y $tiles]} {
        continue
      } elseif {$layers eq "M5"} {
        lappend m5 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {$layers eq "M8"} {
        lappend m8 $each $sbox
      } elseif {[$sbox isVia] && [lsearch -exact {{M5 M6 V5} {M6 M7 V6} {M7 M8 V7}} $layers] >= 0} {
        # The flow's stacks: their V7 arrays mark the places of the core's stacks.
        lappend old $sbox
        if {$layers eq {M7 M8 V7}} {
          lappend places [list $x $y]
        }
      } elseif {$layers in {M6 M7}} {
        # Fill that the flow added to its minimum-width pads.
        lappend old $sbox
      }
    }
  }
  foreach sbox $old {
    odb::dbSBox_destroy $sbox
  }
  # M8 straps that end over a macro are carried to 0.4 um from the macro's outer edge.
  set straps {}
  foreach {each sbox} $m8 {
    set x1 [$sbox xMin]
    set x2 [$sbox xMax]
    set y1 [$sbox yMin]
    set y2 [$sbox yMax]
    foreach macro $macros {
      lassign $macro a1 b1 a2 b2
      if {$y1 < $b1 || $y2 > $b2} continue
      if {$x1 > $a1 && $x1 < $a2} { set x1 [expr {$a1 + $clearance}] }
      if {$x2 > $a1 && $x2 < $a2} { set x2 [expr {$a2 - $clearance}] }
    }
    if {$x1 != [$sbox xMin] || $x2 != [$sbox xMax]} {
      odb::dbSBox_create $each [$sbox getTechLayer] $x1 $y1 $x2 $y2 STRIPE
      odb::dbSBox_destroy $sbox
    }
    lappend straps [list $x1 $y1 $x2 $y2]
  }
  # Every crossing of a macro's M5 strap with an M8 strap of its net where the stack's pads lie
  # on the M5 strap, also with an M8 strap that passes over the macro's edge.
  set rows [dict get $macro_stack rows]
  set reach [expr {($rows * [ord::microns_to_dbu 0.032] + ($rows - 1) * [ord::microns_to_dbu 0.046]) / 2 \
    + [ord::microns_to_dbu 0.011]}]
  foreach box $m5 {
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    if {![inside_any $x $y1 $macros]} continue
    foreach strap $straps {
      lassign $strap a1 b1 a2 b2
      set y [expr {($b1 + $b2) / 2}]
      if {$a1 <= $x1 && $a2 >= $x2 && $y - $reach >= $y1 && $y + $reach <= $y2} {
        lappend places [list $x $y]
      }
    }
  }
  foreach place $places {
    lassign $place x y
    set strap {}
    foreach box $m5 {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set strap $box
      }
    }
    if {$strap eq {}} {
      error "no M5 strap of $name under the stack at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    lassign $strap x1 y1 x2 y2
    set shape [expr {[inside_any $x $y $macros] ? $macro_stack : $core_stack}]
    foreach via [stack_vias [expr {$x2 - $x1}] [dict get $shape columns] [dict get $shape rows]] {
      odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] $y STRIPE
    }
    incr stacks
  }
}
puts "stacks from M5 to M8: $stacks"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PASS-THROUGH PINS
# Under each M9 strap the tile grid's M6 to M9 stacks, and in the spines the M5 to M8 stacks,
# leave M7 pads across the pass-through's path. A pin above such a column had to leave M7 at
# the die edge, which has no room for it, and global routing overflowed there. The pins are
# moved onto M7 tracks that no supply shape crosses anywhere on the die, two tracks clear of
# each, so that every bit runs straight down from dfb_in to dfb_out. With one track of
# clearance, one bit still left M7 beside a stack.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer $pin_layer_pass]
set m7_pitch [$m7 getPitch]
set die [$block getDieArea]
set blocked {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers {}
      if {[$sbox isVia]} {
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        set layers [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
      } else {
        set layers [[$sbox getTechLayer] getName]
      }
      if {$pin_layer_pass in $layers} {
        lappend blocked [list [expr {[$sbox xMin] - 2 * $m7_pitch}] [expr {[$sbox xMax] + 2 * $m7_pitch}]]
      }
    }
  }
}
set merged {}
foreach interval [lsort -integer -index 0 $blocked] {
  lassign $interval low high
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}

set track_offset 0
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $pin_layer_pass} {
    set track_offset [lindex [$grid getGridX] 0]
  }
}
set margin [ord::microns_to_dbu $pass_margin]
set free_tracks {}
set next 0
for {set x $track_offset} {$x <= [$die xMax] - $margin} {incr x $m7_pitch} {
  while {$next < [llength $merged] && [lindex $merged $next 1] < $x} {
    incr next
  }
  if {$x >= $margin && ($next == [llength $merged] || [lindex $merged $next 0] > $x)} {
    lappend free_tracks $x
  }
}

set bits [llength [lmap bterm [$block getBTerms] {
  expr {[string match {dfb_in\[*} [$bterm getName]] ? 1 : [continue]}
}]]
if {[llength $free_tracks] < 2 * $bits} {
  error "[llength $free_tracks] free $pin_layer_pass tracks for $bits pass-through bits"
}
set die_h [ord::dbu_to_microns [$die yMax]]
for {set bit 0} {$bit < $bits} {incr bit} {
  set x [ord::dbu_to_microns [lindex $free_tracks [expr {(2 * $bit + 1) * [llength $free_tracks] / (2 * $bits)}]]]
  place_pin -pin_name "dfb_in\[$bit\]" -layer $pin_layer_pass -location [list $x $die_h] -force_to_die_boundary
  place_pin -pin_name "dfb_out\[$bit\]" -layer $pin_layer_pass -location [list $x 0] -force_to_die_boundary
}
puts [format "pass-through pins: %d bits on %d free %s tracks of %d" $bits [llength $free_tracks] \
  $pin_layer_pass [expr {([$die xMax] - 2 * $margin) / $m7_pitch}]]

save_stage 3_pdn
