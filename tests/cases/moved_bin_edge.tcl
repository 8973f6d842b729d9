# Writes a copy of the reference model whose quantizer puts x = 22 at gain 3 into bin 32 instead
# of 33, so that one bin edge moves by one step. The exhaustive quantizer run must find it.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set return "    return 6'(bin);"
set moved "    if (gain == 8'd3 && x == 8'd22) bin = bin - 1;\n$return"
if {[string first $return $text] < 0 || [string first $return $text] != [string last $return $text]} {
  error "no single quantizer return in $source"
}
set text [string map [list $return $moved] $text]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "moved the lower edge of bin 33 at gain 3 from x = 22 to x = 23"
