# Writes a copy of the tile netlist whose clock root buffer is a delay cell, so that every tile
# register is clocked later than the top's tree was balanced for. Flat timing of the top must
# then miss the skew targets.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set pattern {\m[A-Za-z0-9]+_ASAP7_75t_(L|SL|R)(\s+\S+\s*\(\s*\.A\(core_clk\),\s*\.Y\([^()]+\)\);)}
set count [regsub -all $pattern $text {HB4xp67_ASAP7_75t_L\2} text]
if {$count != 1} {
  error "$count buffers on core_clk in $source, expected the clock root alone"
}
set file [open $target w]
puts -nonewline $file $text
close $file
puts "made the clock root of $source HB4xp67_ASAP7_75t_L"
