foreach name {DESIGN_NAME SDC_FILE LIB_FILES HOOK_DIR XF_TOP_NETLIST XF_TOP_SPEF XF_BLOCK XF_BLOCK_NETLIST
               XF_BLOCK_SPEF XF_SIDE XF_OUT SIGNOFF_MODE} {
  if {![info exists ::env($name)]} {
    error "flat crosstalk margin: $name is not set"
  }
}
set hook [file join $::env(HOOK_DIR) crosstalk_term.tcl]
foreach file [list $::env(XF_TOP_NETLIST) $::env(XF_TOP_SPEF) $::env(XF_BLOCK_NETLIST) $::env(XF_BLOCK_SPEF) \
                $::env(SDC_FILE) $hook {*}$::env(LIB_FILES)] {
  if {![file exists $file]} {
    error "flat crosstalk margin: no $file"
  }
}
set side $::env(XF_SIDE)
if {$side ni {max min}} {
  error "flat crosstalk margin: XF_SIDE is $side, not max or min"
}
file mkdir $::env(XF_OUT)
set started [clock milliseconds]

# Tile ports whose paths cross the boundary in func. The scan ports are held or cut there.
set port_groups {tbl_data cfg_we cfg_addr cfg_wdata cfg_wstrb cfg_rdata res_data}

# CELLS AND NETLISTS
# No LEF is read, so the design is linked from Liberty alone. With the cells' LEF read, the
# layout tool's read_spef -path finds no instance of the hierarchy.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(XF_BLOCK_NETLIST)
read_verilog $::env(XF_TOP_NETLIST)
link_design $::env(DESIGN_NAME)

set block $::env(XF_BLOCK)
set instances {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {$module eq $block || [string match "${block}_*" $module]} {
    lappend instances [get_full_name $cell]
  }
}
if {![llength $instances]} {
  error "flat crosstalk margin: no instance of $block in $::env(DESIGN_NAME)"
}
puts "flat crosstalk margin session: $side, [llength $instances] instances of $block"

# PARASITICS
# Sign-off's extraction of each level, the tile's at the path of each instance.
read_spef $::env(XF_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(XF_BLOCK_SPEF)
}

# Only a driver without loads may lack parasitics (the unused carry of an adder, an unused
# address bit of the register port).
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat crosstalk margin: no annotation report"
}
set lines [split $annotation "\n"]
set first [lsearch -regexp $lines {Found \d+ unannotated drivers}]
set unloaded 0
foreach line [lrange $lines [expr {$first + 1}] [expr {$first + $listed}]] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat crosstalk margin: unannotated driver $name not found"
  }
  set nets [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $nets] && $nets ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]
  }
  if {$loads} {
    error "flat crosstalk margin: driver $name has loads and no parasitics"
  }
  incr unloaded
}
puts "flat crosstalk margin session: parasitics on every loaded driver, $unloaded drivers without load"

# CONSTRAINTS
# After the parasitics, so that the port budgets follow the clock arrival on the extracted
# clock wires, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# SLACK OF EVERY END
proc set_term {on} {
  set ::crosstalk_term $on
  source $::hook
}

proc end_slacks {side} {
  set slacks [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    dict set slacks [sta::get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}

# The worst path of each end through a port group of the tile instances, with the tile pin
# that it crosses and its start. A path lists leaf pins only, and the tile's net at a port
# bears the port's name.
proc group_slacks {side group} {
  set pins {}
  set names [dict create]
  foreach instance $::instances {
    foreach pin [get_pins -quiet $instance/$group*] {
      lappend pins $pin
      dict set names [get_full_name $pin] 1
    }
  }
  if {![llength $pins]} {
    error "flat crosstalk margin: no pins $group on the instances of $::block"
  }
  set slacks [dict create]
  foreach end [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    set crossing ""
    foreach pin [[$end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [dict exists $names [get_full_name $net]]} {
        set crossing [get_full_name $net]
        break
      }
    }
    if {$crossing eq ""} {
      error "flat crosstalk margin: a path through $group crosses none of its pins"
    }
    dict set slacks [sta::get_full_name [$end pin]] \
      [list [expr {[$end slack] * 1e12}] $crossing [get_full_name [get_property $end startpoint]]]
  }
  return $slacks
}

# A session on the flow's own parasitics, for the comparison with the project's flat timing
# check, is timed without the term alone (XF_TERMS 0).
set terms [expr {[info exists ::env(XF_TERMS)] ? $::env(XF_TERMS) : {0 1}}]
foreach term {0 1} {
  if {$term ni $terms} {
    set ends($term) {}
    foreach group $port_groups {
      set through($term,$group) {}
    }
    continue
  }
  set_term $term
  set ends($term) [end_slacks $side]
  foreach group $port_groups {
    set through($term,$group) [group_slacks $side $group]
  }
  puts "flat crosstalk margin session: term $term, [dict size $ends($term)] ends, [format %.1f \
    [expr {([clock milliseconds] - $started) / 1000.0}]] s"
}

# REPORTS
set tsv [open [file join $::env(XF_OUT) ends_$side.tsv] w]
puts $tsv "end\tslack_off_ps\tslack_on_ps"
dict for {pin slack} $ends(0) {
  set slack_on [expr {[dict exists $ends(1) $pin] ? [format %.3f [dict get $ends(1) $pin]] : "none"}]
  puts $tsv [format "%s\t%.3f\t%s" $pin $slack $slack_on]
}
dict for {pin slack} $ends(1) {
  if {![dict exists $ends(0) $pin]} {
    puts $tsv [format "%s\tnone\t%.3f" $pin $slack]
  }
}
close $tsv

set tsv [open [file join $::env(XF_OUT) groups_$side.tsv] w]
puts $tsv "group\tend\tcrossing\tstart\tslack_off_ps\tslack_on_ps"
foreach group $port_groups {
  dict for {pin value} $through(0,$group) {
    lassign $value slack crossing start
    set slack_on "none"
    if {[dict exists $through(1,$group) $pin]} {
      set slack_on [format %.3f [lindex [dict get $through(1,$group) $pin] 0]]
    }
    puts $tsv [format "%s\t%s\t%s\t%s\t%.3f\t%s" $group $pin $crossing $start $slack $slack_on]
  }
  dict for {pin value} $through(1,$group) {
    if {![dict exists $through(0,$group) $pin]} {
      lassign $value slack crossing start
      puts $tsv [format "%s\t%s\t%s\t%s\tnone\t%.3f" $group $pin $crossing $start $slack]
    }
  }
}
close $tsv

# The worst path through each group, without and with the term, to find the stage that loses
# the time.
set report [file join $::env(XF_OUT) paths_$side.rpt]
file delete $report
foreach term $terms {
  set_term $term
  foreach group $port_groups {
    set pins {}
    foreach instance $instances {
      lappend pins {*}[get_pins -quiet $instance/$group*]
    }
    with_output_to_variable text {
      report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {net cap slew} -digits 3
    }
    set channel [open $report a]
    puts $channel "TERM $term GROUP $group"
    puts -nonewline $channel $text
    close $channel
  }
}
puts "flat crosstalk margin session: done in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
