# CROSSTALK MARGIN: ONE SESSION
# Times one routed layout at one corner on sign-off's own parasitics, first without and then with
# the layout tool's delay for switching neighbours, and writes each endpoint's slack both ways.
# scripts/crosstalk_margin.py takes the delta of each endpoint from the two and the margin from
# sign-off's slack. The definition is in the specification, section "Crosstalk margin".
#
# Environment: the level's (DESIGN_NAME, SDC_FILE, FLOW_DIR, LIB_FILES, SC_LEF), and
#   XT_DEF     the routed layout that sign-off read (final.def)
#   XT_SPEF    sign-off's extraction of it at this corner
#   XT_SIDE    max (setup) or min (hold)
#   XT_OUT     the folder for ends_<side>.tsv and paths_<side>.rpt
#   XT_DETAIL  paths of ends with less slack than this (ps) with the term on are reported in full
#   SIGNOFF_MODE, SIGNOFF_CORNER, SIGNOFF_ROLE  as sign-off sets them for the constraints
# The hook crosstalk_term (HOOK_DIR) turns the term on or off from ::crosstalk_term.
source $::env(FLOW_DIR)/../common/setup.tcl
source $::env(FLOW_DIR)/../common/report.tcl

foreach name {XT_DEF XT_SPEF XT_SIDE XT_OUT XT_DETAIL SIGNOFF_MODE} {
  if {![info exists ::env($name)]} {
    error "crosstalk margin: $name is not set"
  }
}
foreach file [list $::env(XT_DEF) $::env(XT_SPEF) [file join $::env(HOOK_DIR) crosstalk_term.tcl]] {
  if {![file exists $file]} {
    error "crosstalk margin: no $file"
  }
}
set side $::env(XT_SIDE)
if {$side ni {max min}} {
  error "crosstalk margin: XT_SIDE is $side, not max or min"
}
file mkdir $::env(XT_OUT)

# The layout, then its parasitics, then the constraints, whose port budgets follow the clock
# arrival on the extracted clock wires, as at sign-off.
set ::clock_tree_built 1
read_def $::env(XT_DEF)
read_spef $::env(XT_SPEF)
# The level's constraints alone, without the flow's hooks, whose repair settings sign-off does
# not read either.
read_sdc $::env(SDC_FILE)

proc end_slacks {side} {
  set slacks [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin [sta::get_full_name [$end pin]]
    dict set slacks $pin [list [expr {[$end slack] * 1e12}] [$end check_role]]
  }
  return $slacks
}

proc set_term {on} {
  set ::crosstalk_term $on
  run_hook crosstalk_term
}

set_term 0
set off [end_slacks $side]
set_term 1
set on [end_slacks $side]
puts "crosstalk margin session: $side, [dict size $off] ends without the term, [dict size $on] with it"

set tsv [open [file join $::env(XT_OUT) ends_$side.tsv] w]
puts $tsv "end\trole\tslack_off_ps\tslack_on_ps"
dict for {pin value} $off {
  lassign $value slack_off role
  set slack_on [expr {[dict exists $on $pin] ? [format %.3f [lindex [dict get $on $pin] 0]] : "none"}]
  puts $tsv [format "%s\t%s\t%.3f\t%s" $pin $role $slack_off $slack_on]
}
dict for {pin value} $on {
  if {![dict exists $off $pin]} {
    puts $tsv [format "%s\t%s\tnone\t%.3f" $pin [lindex $value 1] [lindex $value 0]]
  }
}
close $tsv

# PATHS
# Each end whose slack with the term on is under XT_DETAIL, in full with the net of each stage,
# first without and then with the term, so that the stage that loses the time can be found.
set detail {}
dict for {pin value} $on {
  if {[lindex $value 0] < $::env(XT_DETAIL)} {
    lappend detail $pin
  }
}
set report [file join $::env(XT_OUT) paths_$side.rpt]
file delete $report
foreach setting {0 1} {
  set_term $setting
  append_report $report [list puts "TERM $setting"]
  foreach pin $detail {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    append_report $report [list puts "END $pin"]
    append_report $report [list report_checks -path_delay $side -to $object -format full -fields {net cap slew} -digits 3]
  }
}
puts "crosstalk margin session: [llength $detail] paths under $::env(XT_DETAIL) ps reported both ways"
