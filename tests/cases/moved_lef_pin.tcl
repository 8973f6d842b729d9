# Writes a copy of a hand-off LEF in which the first signal pin is moved by one M3 track (36 nm)
# and the second is put on another metal layer. The pin check must find both against the DEF
# and the GDS.
lassign $argv source target

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set pins 0
set pin ""
set output {}
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
    incr pins
  } elseif {[regexp {^\s*USE (POWER|GROUND)} $line]} {
    set pin ""
  } elseif {$pin ne "" && $pins == 1 && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*)$} $line -> head x1 middle x2 tail]} {
    set line [format "%s%.3f%s%.3f%s" $head [expr {$x1 + 0.036}] $middle [expr {$x2 + 0.036}] $tail]
    puts "moved $pin by 0.036 um"
  } elseif {$pin ne "" && $pins == 2 && [regexp {^(\s*LAYER )(M\d)( ;.*)$} $line -> head layer tail]} {
    set other [expr {$layer eq "M3" ? "M5" : "M3"}]
    set line "$head$other$tail"
    puts "put $pin on $other instead of $layer"
  }
  lappend output $line
}

set file [open $target w]
puts -nonewline $file [join $output "\n"]
close $file
