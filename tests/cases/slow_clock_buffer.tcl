# Writes the routed tile with the clock tree buffer of the most registers below the root put
# down to a BUFx2, which holds back those registers' clock. The clock check must find the
# skew over its target.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def
set block [ord::get_db_block]
set root [[[$block findBTerm core_clk] getNet] getITerms]
set chosen NULL
set most 0
foreach iterm $root {
  set inst [$iterm getInst]
  foreach next [[[$inst findITerm Y] getNet] getITerms] {
    set buffer [$next getInst]
    if {$buffer eq $inst || [$buffer findITerm Y] eq "NULL"} {
      continue
    }
    set loads [llength [[[$buffer findITerm Y] getNet] getITerms]]
    if {$loads > $most} {
      set most $loads
      set chosen $buffer
    }
  }
}
if {$chosen eq "NULL"} {
  error "no clock buffer below the root"
}
$chosen swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
write_def $::env(CHECK_DEF)
puts "put [$chosen getName] down to BUFx2_ASAP7_75t_L ($most pins on its output)"
