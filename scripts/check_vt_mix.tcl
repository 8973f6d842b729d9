# TARGETS
# SLVT cells are at most 28% of the tile's cells, by the specification. Taps and fill are not
# counted, and every other cell is.
set most_slvt 28.0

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

# FLAVOURS
# The kit names each cell's flavour at the end: _L for LVT, _SL for SLVT, _R for RVT.
set counts [dict create L 0 SL 0 R 0]
set unknown {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || ![dict exists $counts $flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
  incr total
}
if {[llength $unknown] || $total == 0} {
  puts "FAIL flavours: $total cells counted, [llength $unknown] of no known flavour [lsort -unique $unknown]"
  puts "VT MIX CHECK FAIL"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "cells %-2s %6d (%.1f %%)" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set detail [format "%.1f %% SLVT of %d cells, target at most %.1f %%" $share $total $most_slvt]
if {$share > $most_slvt} {
  puts "FAIL slvt: $detail"
  puts "VT MIX CHECK FAIL"
  exit 1
}
puts "PASS slvt: $detail"
puts "VT MIX CHECK PASS"
