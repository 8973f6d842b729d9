# TARGETS
# SLVT cells are at most 28% of the cells, by the specification, at the top and over the whole
# slice. Taps, fill, tiles and macros are not counted among the top's cells. The whole slice
# adds the cells of 16 tiles, counted in the tile's DEF.
set most_slvt 28.0
set tiles 16

set def_file $::env(CHECK_DEF)
set tile_def_file $::env(CHECK_TILE_DEF)
foreach file [list $def_file $tile_def_file] {
  if {![file exists $file]} {
    puts "FAIL inputs: no $file"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $def_file
set db [ord::get_db]

# FLAVOURS
# The kit names each cell's flavour at the end: _L for LVT, _SL for SLVT, _R for RVT. Masters
# without a flavour are counted apart and fail the check, except the tiles and macros.
proc flavour_of {master} {
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    return skip
  }
  if {[$master isBlock]} {
    return block
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return unknown
}

proc count_flavours {masters} {
  set counts [dict create L 0 SL 0 R 0 block 0 unknown 0 skip 0]
  foreach master $masters {
    dict incr counts [flavour_of $master]
  }
  return $counts
}

set failures 0
proc verdict {name counts} {
  set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  set ok [expr {$total > 0 && [dict get $counts unknown] == 0 && $share <= $::most_slvt}]
  set detail [format "%.1f %% SLVT of %d cells (L %d, SL %d, R %d), %d of no known flavour, target at most %.1f %%" \
    $share $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts unknown] $::most_slvt]
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# TOP
set top [count_flavours [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]]
verdict slvt_top $top

# WHOLE SLICE
# The tile's DEF is read as text, one component a line, since a session holds one design.
set channel [open $tile_def_file]
set in_components 0
set tile_masters {}
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS\s} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      puts "FAIL inputs: no LEF for $name of $tile_def_file"
      exit 1
    }
    lappend tile_masters $master
  }
}
close $channel
set tile [count_flavours $tile_masters]
if {[dict get $tile block] != 0 || [dict get $tile L] + [dict get $tile SL] == 0} {
  puts "FAIL inputs: $tile_def_file holds no tile cells"
  exit 1
}
set slice $top
foreach flavour {L SL R unknown} {
  dict incr slice $flavour [expr {$tiles * [dict get $tile $flavour]}]
}
verdict slvt_slice $slice

if {$failures} {
  puts "VT MIX CHECK FAIL: $failures failed on $def_file"
  exit 1
}
puts "VT MIX CHECK PASS on $def_file"
