# Writes a copy of the control line whose valid bits are never reset, so that out_valid starts
# and stays unknown. The reset check must find it.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set count [regsub -all {if \(!core_rst_n\)} $text {if (1'b0)} text]
if {$count == 0} {
  error "no core reset in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
puts "took the core reset off $count statements of $source"
