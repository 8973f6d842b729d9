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
# via stacks. Cut pitches above M5 keep the deck's cut spacing (V6 and V7 0.045 um, V8 0.057
# um), which the default via arrays break. The stacks' landing pads on M6 and M7 are kept to
# the layer's minimum width: sized to the 1.6 um straps they broke the deck's maximum width of
# 0.64 um on M6 and M7 (M6.W.2, M7.W.2) in the first sign-off run.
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
# directions (V6 cuts stood closer than 0.045 um in the first sign-off run).
define_pdn_grid -name tile -macro -cells {^sdm_tile$} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.114 0.114} -min_width_layers {M7 M8}

# TABLE MACROS
# The macro's supply pins cross it on M4. Straps of its own on M5 join them to the M8 mesh.
define_pdn_grid -name table -macro -cells {^fakeregfile_128x64$} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid table -layer M5 {*}[strap_options $macro_m5_strap]
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M8} -cut_pitch {0.078 0.078} -min_width_layers {M6 M7}

pdngen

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
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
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
