# Judges testbench runs on a netlist: every run must end in BENCH PASS, and each bench figure
# that the locked limits hold a goal on must meet it. Figures come from the first run that
# prints them, which is the workload run.
lassign $argv limits_file
set logs [lrange $argv 1 end]
set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# GOALS
# Each [[goal]] table names a figure and gives a min, a max or both.
set goals {}
set channel [open $limits_file]
set figure ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*\[\[goal\]\]} $line]} {
    set figure ""
  } elseif {[regexp {^\s*\[} $line]} {
    set figure none
  } elseif {$figure ne "none" && [regexp {^\s*figure\s*=\s*"bench_([a-z_]+)"} $line -> name]} {
    set figure $name
  } elseif {$figure ni {"" none} && [regexp {^\s*(min|max)\s*=\s*([-0-9.eE+]+)} $line -> bound value]} {
    dict set goals $figure $bound $value
  }
}
close $channel
if {![dict size $goals]} {
  puts "FAIL goals: no bench goal in $limits_file"
  exit 1
}

# RUNS
set figures {}
foreach log $logs {
  if {![file exists $log]} {
    verdict run 0 "no $log"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set passed [regexp -line {^BENCH PASS$} $text]
  set failed [regexp -line {^BENCH FAIL.*$} $text first_failure]
  verdict "run [file rootname [file tail $log]]" [expr {$passed && !$failed}] \
    [expr {$failed ? $first_failure : ($passed ? "BENCH PASS" : "no verdict in $log")}]
  foreach {line name value} [regexp -all -line -inline {^FIGURE (\S+) (\S+)$} $text] {
    if {![dict exists $figures $name]} {
      dict set figures $name $value
    }
  }
}

# FIGURES
dict for {name bounds} $goals {
  if {![dict exists $figures $name]} {
    verdict $name 0 "no run printed FIGURE $name"
    continue
  }
  # The testbench prints -1 for a latency that it could not measure.
  set value [dict get $figures $name]
  set ok [expr {[string is double -strict $value] && $value >= 0}]
  set wanted {}
  if {[dict exists $bounds min]} {
    set ok [expr {$ok && $value >= [dict get $bounds min]}]
    lappend wanted "at least [dict get $bounds min]"
  }
  if {[dict exists $bounds max]} {
    set ok [expr {$ok && $value <= [dict get $bounds max]}]
    lappend wanted "at most [dict get $bounds max]"
  }
  verdict $name $ok "$value on the netlist, goal [join $wanted { and }]"
}

if {$failures} {
  puts "BENCH FIGURES FAIL: $failures failed"
  exit 1
}
puts "BENCH FIGURES PASS"
