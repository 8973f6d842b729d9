# Writes a copy of the top's hand-off Liberty in which every setup constraint of the in_data
# pins is 40 ps shorter than written. The model then reads 40 ps more setup slack on the sample
# inputs than flat timing, which the Liberty check must find.
lassign $argv source target

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set output {}
set pin ""
set setup 0
set changed 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  if {[regexp {timing_type : setup_rising;} $line]} {
    set setup 1
  } elseif {[regexp {timing_type : } $line]} {
    set setup 0
  }
  if {$setup && [string match "in_data*" $pin] && [regexp {^(\s*(?:values\()?")([-0-9.,]*)(".*)$} $line -> head values tail]} {
    set shorter [lmap value [split $values ","] { format %.2f [expr {$value - 40.0}] }]
    set line "$head[join $shorter ,]$tail"
    incr changed
  }
  lappend output $line
}
if {!$changed} {
  error "no setup constraint of an in_data pin in $source"
}
puts "shortened $changed rows of the in_data pins' setup tables by 40 ps"

set file [open $target w]
puts -nonewline $file [join $output "\n"]
close $file
