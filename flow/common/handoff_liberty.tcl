# SESSION
# One corner and one mode. The routed DEF is read rather than the database, because the
# database keeps the flow's sign-off aim, whose factors would go into every arc; sign-off and
# the flat timing read the tables alone.
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_def $::env(HANDOFF_DEF)
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
set library $::env(HANDOFF_LIB)
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $library

# POWER
# The writer gives no power. Leakage is the design's at this corner. Internal power is given
# only for the clock pins: the energy of one clock cycle with every data input still (the
# tree, the register clock pins and the open clock gates), split evenly over the rising and
# falling edge. A clock's share is what the design loses when that clock is slowed a
# millionfold. Data switching is not modelled.
set scene [sta::cmd_scene]
set_power_activity -input -activity 0
lassign [sta::design_power $scene] internal switching leakage
set idle [expr {$internal + $switching}]
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
  set sources [get_property $clock sources]
  create_clock -name $name -period [expr {$period * 1e6}] -waveform [lmap edge $waveform { expr {$edge * 1e6} }] $sources
  lassign [sta::design_power $scene] slow_internal slow_switching
  create_clock -name $name -period $period -waveform $waveform $sources
  set share [expr {$idle - $slow_internal - $slow_switching}]
  # Energy of one edge in fJ: W times ps is 1e-12 J, and the library's energy unit is 1 fJ.
  dict set clocks $name [expr {$share * $period * 1e3 / 2.0}]
}

# Area is the outline's, as for any hard block, in place of the cells' sum that the writer gives.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDefUnits]
set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]

set channel [open $library]
set text [read $channel]
close $channel
set cell_head "\n  cell (\"$design\") \{\n"
set at [string first $cell_head $text]
if {$at < 0 || ![regexp -start $at -indices {\n    area : [^;]*;\n} $text span]} {
  error "$library: no cell $design with an area"
}
set text [string replace $text [lindex $span 0] [lindex $span 1] \
  [format "\n    area : %.3f;\n    cell_leakage_power : %.6g;\n" $area [expr {$leakage * 1e12}]]]
dict for {name energy} $clocks {
  set pin_head "\n    pin(\"$name\") \{\n      direction : input;\n      clock : true;\n"
  set at [string first $pin_head $text]
  if {$at < 0} {
    error "$library: no clock pin $name"
  }
  set group [format [join {
    "      internal_power() \{"
    "        rise_power(scalar) \{"
    "          values(\"%.4f\");"
    "        \}"
    "        fall_power(scalar) \{"
    "          values(\"%.4f\");"
    "        \}"
    "      \}\n"} "\n"] $energy $energy]
  set end [expr {$at + [string length $pin_head]}]
  set text "[string range $text 0 [expr {$end - 1}]]$group[string range $text $end end]"
}
set channel [open $library w]
puts -nonewline $channel $text
close $channel
puts [format "handoff liberty: %s, leakage %.4f mW, idle clock %.4f mW, %s" $library [expr {$leakage * 1e3}] \
  [expr {$idle * 1e3}] [join [lmap {name energy} $clocks { format "%s %.1f fJ an edge" $name $energy }] ", "]]
