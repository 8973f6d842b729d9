# Moves the first signal pin to the north edge and cuts one scan chain, which the floorplan
# check must report.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_place.def
set block [ord::get_db_block]
set die [$block getDieArea]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    break
  }
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
puts "moved [$bterm getName] to the north edge"

foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    $si disconnect
    puts "cut SI of [$inst getName]"
    break
  }
}
write_def $::env(CHECK_DEF)
