# Writes the top's floorplan with tile 1 (row 1, column 2) moved 4 um east, which widens the
# channel between columns 1 and 2 past 12 um. The channel check must fail on it.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]

set moved NULL
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "g_tile\[1\].u_tile"} {
    set moved $inst
  }
}
if {$moved eq "NULL"} {
  error "no tile g_tile\[1\].u_tile in $::env(SOURCE_DEF)"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
$moved setPlacementStatus FIRM
write_def $::env(CHECK_DEF)
puts "moved [$moved getName] 4 um east"
