# TARGETS
# Gaps between the tiles of the top, in um. Tile t stands in row t/4 from the north and column
# t%4 from the west. Plain channels separate columns 1 and 2, columns 3 and 4, and rows 2 and 3.
# Spines A and B and the vertical spine are drawn 45 and 50 um wide and may differ from that by
# the placement grid, which is under half a micron.
set channel_limit 12.0
set spine_width 45.0
set vertical_spine_width 50.0
set grid_tolerance 0.5

set def_file $::env(CHECK_DEF)
if {![file exists $def_file]} {
  puts "FAIL inputs: no $def_file"
  exit 1
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# TILES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdm_tile"} {
    continue
  }
  if {![regexp {^g_tile\[([0-9]+)\]\.} [string map {\\ ""} [$inst getName]] -> index]} {
    puts "FAIL tiles: [$inst getName] has no tile index"
    exit 1
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    puts "FAIL tiles: [$inst getName] is not placed"
    exit 1
  }
  set tile($index) [$inst getBBox]
}
if {[array size tile] != 16} {
  puts "FAIL tiles: [array size tile] tiles in $def_file, expected 16"
  exit 1
}

# Every tile of a column has the column's x extent, and every tile of a row the row's y extent,
# which is the one that most of its tiles share.
proc most_common {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

set off_grid {}
for {set t 0} {$t < 16} {incr t} {
  set row_tiles [lmap k {0 1 2 3} { expr {($t & ~3) + $k} }]
  set column_tiles [lmap k {0 1 2 3} { expr {($t & 3) + 4 * $k} }]
  set row_box [list [most_common [lmap k $row_tiles { $tile($k) yMin }]] \
    [most_common [lmap k $row_tiles { $tile($k) yMax }]]]
  set column_box [list [most_common [lmap k $column_tiles { $tile($k) xMin }]] \
    [most_common [lmap k $column_tiles { $tile($k) xMax }]]]
  if {[list [$tile($t) yMin] [$tile($t) yMax]] ne $row_box || [list [$tile($t) xMin] [$tile($t) xMax]] ne $column_box} {
    lappend off_grid g_tile\[$t\]
  }
}
verdict grid [expr {![llength $off_grid]}] "[llength $off_grid] of 16 tiles off their row or column [join $off_grid { }]"

# GAPS
# Each gap is measured in every row or column that it separates, and the widest one counts.
proc column_gap {left} {
  set gaps {}
  for {set row 0} {$row < 4} {incr row} {
    set t [expr {4 * $row + $left}]
    lappend gaps [um [expr {[$::tile([expr {$t + 1}]) xMin] - [$::tile($t) xMax]}]]
  }
  return $gaps
}

proc row_gap {upper} {
  set gaps {}
  for {set column 0} {$column < 4} {incr column} {
    set t [expr {4 * $upper + $column}]
    lappend gaps [um [expr {[$::tile($t) yMin] - [$::tile([expr {$t + 4}]) yMax]}]]
  }
  return $gaps
}

proc widest {gaps} { tcl::mathfunc::max {*}$gaps }
proc narrowest {gaps} { tcl::mathfunc::min {*}$gaps }

foreach {name gaps} [list "channel columns 1-2" [column_gap 0] "channel columns 3-4" [column_gap 2] \
                      "channel rows 2-3" [row_gap 1]] {
  verdict $name [expr {[widest $gaps] <= $channel_limit && [narrowest $gaps] > 0}] \
    [format "%.3f to %.3f um, target above 0 and at most %.1f um" [narrowest $gaps] [widest $gaps] $channel_limit]
}

foreach {name gaps width} [list "spine A" [row_gap 0] $spine_width "spine B" [row_gap 2] $spine_width \
                            "vertical spine" [column_gap 1] $vertical_spine_width] {
  set low [expr {$width - $grid_tolerance}]
  set high [expr {$width + $grid_tolerance}]
  verdict $name [expr {[narrowest $gaps] >= $low && [widest $gaps] <= $high}] \
    [format "%.3f to %.3f um, target %.2f to %.2f um" [narrowest $gaps] [widest $gaps] $low $high]
}

if {$failures} {
  puts "CHANNEL CHECK FAIL: $failures failed on $def_file"
  exit 1
}
puts "CHANNEL CHECK PASS on $def_file"
