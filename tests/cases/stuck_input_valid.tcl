# Writes a copy of the top netlist in which every cell input on in_valid is tied low, so that
# no sample enters and the workload run has no output to measure. The figure check must fail.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set count [regsub -all {(\.[A-Za-z0-9_]+\(\s*)in_valid(\s*\))} $text {\11'b0\2} text]
if {$count == 0} {
  error "no cell input on in_valid in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
puts "tied $count cell inputs on in_valid low"
