# Writes the routed tile with every LVT logic cell swapped for its SLVT twin, far past the
# 28% that the Vt mix check allows.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller] || ![regsub {_L$} $name _SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
write_def $::env(CHECK_DEF)
puts "swapped $swapped cells to SLVT"
