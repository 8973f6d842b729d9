source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl
load_netlist $results/1_synth.v
read_constraints

set block [ord::get_db_block]

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_near {value step} { expr {round($value / $step) * $step} }

# The netlist's names keep their escaped brackets.
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc instances_of {master_name} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}
  }
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF for $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# OUTLINE
lassign [master_size sdm_tile] tile_w tile_h
lassign [master_size fakeregfile_128x64] macro_w macro_h
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_h [ord::dbu_to_microns [$row_site getHeight]]
set site_w [ord::dbu_to_microns [$row_site getWidth]]
set tile_pitch_y [snap_up $tile_h $row_h]
set spine_h [expr {$spine_rows * $row_h}]
set channel_h [expr {$channel_rows * $row_h}]

set x_col(0) 0.0
set x_col(1) [snap_down [expr {$tile_w + $channel_limit}] $tile_step_x]
set x_vspine0 [expr {$x_col(1) + $tile_w}]
set x_col(2) [snap_up [expr {$x_vspine0 + $vertical_spine_width}] $tile_step_x]
set x_vspine1 $x_col(2)
set x_col(3) [expr {$x_col(2) + $x_col(1)}]
set die_w [snap_up [expr {$x_col(3) + $tile_w}] $site_w]

# Stack index r counts tile rows from the north (tiles 4r to 4r+3).
set y_row(3) 0.0
set y_spine_b0 $tile_pitch_y
set y_spine_b1 [expr {$y_spine_b0 + $spine_h}]
set y_row(2) $y_spine_b1
set y_channel0 [expr {$y_row(2) + $tile_pitch_y}]
set y_channel1 [expr {$y_channel0 + $channel_h}]
set y_row(1) $y_channel1
set y_spine_a0 [expr {$y_row(1) + $tile_pitch_y}]
set y_spine_a1 [expr {$y_spine_a0 + $spine_h}]
set y_row(0) $y_spine_a1
set die_h [expr {$y_row(0) + $tile_pitch_y}]

puts [format "outline: tile %.3f x %.3f um, die %.3f x %.3f um, ratio %.3f" \
  $tile_w $tile_h $die_w $die_h [expr {$die_w / $die_h}]]
puts [format "outline: column channels %.3f um, vertical spine %.3f um, spines %.3f um, row channel %.3f um" \
  [expr {$x_col(1) - $tile_w}] [expr {$x_vspine1 - $x_vspine0}] $spine_h $channel_h]

initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layer_ranges

# TILES
# The tile's pins are on its own south edge, so rows 2 and 4 of the stack are mirrored to face
# their spines.
set tiles [instances_of sdm_tile]
if {[llength $tiles] != 16} {
  error "expected 16 tiles, found [llength $tiles]"
}
foreach inst $tiles {
  if {![regexp {^g_tile\[([0-9]+)\]\.} [plain_name $inst] -> t]} {
    error "tile [$inst getName] has no index in its name"
  }
  set r [expr {$t >> 2}]
  set orientation [expr {$r % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x_col([expr {$t & 3}]) $y_row($r)] \
    -orientation $orientation -exact
}

# TABLE MACROS
# Macro 4 lane + c stands in column lane, component 0 to the north. The columns are flush with
# the inner tiles, so no narrow rows are left beside them, and the west column is mirrored so
# that both turn their pins to the logic between them. Four macros are taller than the rows
# and the channel between the spines, so each column reaches equally far into both junctions.
set macros [instances_of fakeregfile_128x64]
if {[llength $macros] != 8} {
  error "expected 8 table macros, found [llength $macros]"
}
set column_h [expr {4 * $macro_h}]
set y_column0 [snap_near [expr {($y_channel0 + $y_channel1 - $column_h) / 2}] $macro_step_y]
set y_column1 [expr {$y_column0 + $column_h}]
set x_macro(0) $x_vspine0
set x_macro(1) [expr {$x_vspine1 - $macro_w}]
foreach inst $macros {
  if {![regexp {^u_table\[([0-9]+)\]\.} [plain_name $inst] -> i]} {
    error "macro [$inst getName] has no table index in its name"
  }
  set lane [expr {$i / 4}]
  set y [expr {$y_column1 - ($i % 4 + 1) * $macro_h}]
  place_macro -macro_name [$inst getName] -location [list $x_macro($lane) $y] \
    -orientation [expr {$lane == 0 ? "MY" : "R0"}] -exact
}
puts [format "outline: macro columns from %.3f to %.3f um, %.3f and %.3f um into spines B and A" \
  $y_column0 $y_column1 [expr {$y_spine_b1 - $y_column0}] [expr {$y_column1 - $y_spine_a0}]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
proc ports_named {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}(\\\[|\$)" [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  lsort -dictionary $found
}

# Pins of a group are a whole number of tracks apart and centred on their span, so that none
# is moved off the place it is given.
proc spread_pins {names layer edge from to} {
  global die_w die_h
  set count [llength $names]
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit on $layer between $from and $to um"
  }
  set position [expr {($from + $to - ($count - 1) * $step) / 2}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_h] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_w $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Bit b of the pass-through enters and leaves at the same x, so it runs straight down on M7.
spread_pins [ports_named dfb_in] $pin_layer_pass north $pass_margin [expr {$die_w - $pass_margin}]
spread_pins [ports_named dfb_out] $pin_layer_pass south $pass_margin [expr {$die_w - $pass_margin}]

spread_pins [ports_named {axi_[a-z]+}] $pin_layer_register north [expr {$x_vspine0 + 2}] [expr {$x_vspine1 - 2}]

# The resets enter at the north end of the west edge, nearest to the register port, whose ready
# outputs the register port's reset gates without a register, and to the configuration
# registers, which hold 118 of the core reset's 131 loads. The clocks enter at the row channel,
# level with the middle of the die.
set y_spine_a_mid [expr {($y_spine_a0 + $y_spine_a1) / 2}]
set y_spine_b_mid [expr {($y_spine_b0 + $y_spine_b1) / 2}]
spread_pins [concat [ports_named in_valid] [ports_named in_data]] $pin_layer_side west \
  [expr {$y_spine_a_mid - 12}] [expr {$y_spine_a_mid + 12}]
spread_pins [list core_rst_n axi_rst_n] $pin_layer_side west [expr {$y_spine_a1 - 6}] [expr {$y_spine_a1 - 2}]
spread_pins [list core_clk axi_clk] $pin_layer_side west [expr {$y_channel0 + 2}] [expr {$y_channel1 - 2}]
spread_pins [concat [ports_named scan_en] [ports_named scan_in] [ports_named scan_out]] $pin_layer_side west \
  [expr {$y_spine_b_mid - 12}] [expr {$y_spine_b_mid + 12}]
spread_pins [concat [ports_named out_valid] [ports_named out_llr]] $pin_layer_side east \
  [expr {$y_spine_b_mid - 15}] [expr {$y_spine_b_mid + 15}]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# FENCES
# Each group of the top's registers is held where the data flow puts it. Strips along the tiles'
# pin edges and the macro columns, the channels and the spine junctions stay open for the
# buffers of the buses, the clock tree and hold repair, which join no group. Placement puts the
# registers into the groups.
proc fence_region {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
  odb::dbGroup_create $region $name
}

fence_region input_stage [list [list 0 $y_spine_a0 $stage_end_width $y_spine_a1]]
fence_region output_stage [list [list [expr {$die_w - $stage_end_width}] $y_spine_b0 $die_w $y_spine_b1]]

foreach {spine y0 y1} [list a $y_spine_a0 $y_spine_a1 b $y_spine_b0 $y_spine_b1] {
  set y_mid [snap_near [expr {($y0 + $y1) / 2}] $row_h]
  set band($spine) [list [expr {$y_mid - $pass_band_rows * $row_h / 2}] [expr {$y_mid + $pass_band_rows * $row_h / 2}]]
}

# Stage 9 merges the two tiles of a column in the spine between them, and stage 10 merges the
# two columns of a spine half beside its inner column, both above and below the band kept for
# the pass-through. The column channels stay open.
proc spine_boxes {x0 x1 y0 y1 band} {
  global pin_edge_strip
  lassign $band band0 band1
  list [list $x0 [expr {$y0 + $pin_edge_strip}] $x1 $band0] [list $x0 $band1 $x1 [expr {$y1 - $pin_edge_strip}]]
}

foreach {spine y0 y1} [list a $y_spine_a0 $y_spine_a1 b $y_spine_b0 $y_spine_b1] {
  for {set c 0} {$c < 4} {incr c} {
    set x0 $x_col($c)
    set x1 [expr {$x_col($c) + $tile_w}]
    switch $c {
      0 { if {$spine eq "a"} { set x0 $stage_end_width } }
      1 { set x1 [expr {$x1 - $reduce_width}] }
      2 { set x0 [expr {$x0 + $reduce_width}] }
      3 { if {$spine eq "b"} { set x1 [expr {$die_w - $stage_end_width}] } }
    }
    fence_region pair_$spine$c [spine_boxes $x0 $x1 $y0 $y1 $band($spine)]
  }
  fence_region reduce_${spine}_west [spine_boxes [expr {$x_vspine0 - $reduce_width}] $x_vspine0 $y0 $y1 $band($spine)]
  fence_region reduce_${spine}_east [spine_boxes $x_vspine1 [expr {$x_vspine1 + $reduce_width}] $y0 $y1 $band($spine)]
}

fence_region centre [list [list [expr {$x_vspine0 + $macro_w + $macro_strip}] $y_column0 \
  [expr {$x_vspine1 - $macro_w - $macro_strip}] $y_column1]]
fence_region north [list [list [expr {$x_vspine0 + 1}] [expr {$y_spine_a1 + 1}] \
  [expr {$x_vspine1 - 1}] [expr {$die_h - 1}]]]

foreach name [dict keys $fences] {
  if {[[ord::get_db_block] findRegion $name] eq "NULL"} {
    error "no region drawn for fence $name"
  }
}

save_stage 2_floorplan
report_stage 2_floorplan
