# TARGETS
# The tile starts at 56% of its core, as the scan netlist stands before placement, taps
# included. Placement, the clock tree and repair add a few points, and the routed tile must
# stay under 62%, above which the rows lack room for an ECO's buffers.
set targets {
  start {least 55.5 most 56.5}
  final {least 0.0 most 62.0}
}

set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)
if {![dict exists $targets $stage]} {
  puts "FAIL targets: no utilization target for $stage"
  exit 1
}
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

# UTILIZATION
# Cells and taps over the core, fill aside, as sign-off counts it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL utilization: no core or no cells in $def_file"
  exit 1
}
set percent [expr {100.0 * $used / $core_area}]
set area [expr {$used / pow([$block getDbUnitsPerMicron], 2)}]
set core_um2 [expr {$core_area / pow([$block getDbUnitsPerMicron], 2)}]
set least [dict get $targets $stage least]
set most [dict get $targets $stage most]
set ok [expr {$percent >= $least && $percent <= $most}]
set detail [format "%s: %.2f %% (%.1f um2 of cells and taps, %d instances, core %.1f um2), target %.1f to %.1f %%" \
  $stage $percent $area $cells $core_um2 $least $most]
if {!$ok} {
  puts "FAIL utilization $detail"
  puts "UTILIZATION CHECK FAIL"
  exit 1
}
puts "PASS utilization $detail"
puts "UTILIZATION CHECK PASS"
