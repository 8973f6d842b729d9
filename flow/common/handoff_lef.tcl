read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# ABSTRACT
# Every layer in use is blocked over the whole die, so the abstract holds no detail of the
# wiring, only the pins.
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# The writer leaves out the ORIGIN line, which readers of a hand-off LEF may expect. The supply
# rails end on the die edge, where the grid makes small pins of them on M1 and M2. Only the
# supply layers' shapes stay in the supply pins, since the blockage covers the rest.
set supply_layers $::env(HANDOFF_SUPPLY_LAYERS)
set channel [open $lef]
set text [read $channel]
close $channel
if {![regexp {\n\s*ORIGIN } $text]} {
  set text [regsub {(\n\s*)(FOREIGN [^\n]*\n)} $text "\\1ORIGIN 0 0 ;\\1\\2"]
}
set kept {}
set dropped 0
set supply 0
set layer ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*(PIN|END) \S+} $line]} {
    set supply 0
  }
  if {[regexp {^\s*USE (POWER|GROUND) ;} $line]} {
    set supply 1
  }
  if {[regexp {^\s*(PIN |END)} $line]} {
    set layer ""
  }
  if {$supply} {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
  }
  if {$supply && $layer ne "" && $layer ni $supply_layers} {
    incr dropped
    continue
  }
  lappend kept $line
}
set channel [open $lef w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "handoff lef: $lef, $dropped lines of supply pins off $supply_layers dropped"
