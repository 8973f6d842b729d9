read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
set_thread_count $::env(NUM_CORES)
read_db $::env(HANDOFF_ODB)

# VIA RESISTANCE
# The extraction rules hold none, and the kit's technology LEF gives none, so the values come
# from the database, where the flow set them from the platform. A cut layer between two metals
# without one would be extracted as a short.
set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT" || [$layer getResistance] > 0} {
    continue
  }
  set metals [lmap side [list [$layer getLowerLayer] [$layer getUpperLayer]] {
    expr {$side ne "NULL" && [$side getType] eq "ROUTING" && [regexp {^M\d+$} [$side getName]]}
  }]
  if {$metals eq {1 1}} {
    lappend missing [$layer getName]
  }
}
if {[llength $missing]} {
  error "cut layers without resistance: $missing"
}

# EXTRACTION
# The kit has one set of rules for every corner, so each corner's file holds the same
# extraction, as in sign-off.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach file $::env(HANDOFF_SPEF_FILES) {
  write_spef $file
}
