# Writes the scan netlist's floorplan with its ten top rows taken away, which puts the start
# utilization near 59%. The utilization check must fail on it.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/4_scan.def
set block [ord::get_db_block]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
foreach item [lrange $rows 0 9] {
  odb::dbRow_destroy [lindex $item 1]
}
write_def $::env(CHECK_DEF)
puts "took away 10 of [llength $rows] rows"
