# Writes a copy of the tile netlist in which every res_data output buffer drives its port
# through a chain of eight delay cells, about 600 ps at SS, which holds back each stage 8 to 9
# path across the tile boundary. Flat timing of the top must then miss setup on them.
lassign $argv source target
set stages 8

set file [open $source]
set text [read $file]
close $file

# Master, name, input net and port bit of each res_data output buffer.
set pattern {\m([A-Za-z0-9]+_ASAP7_75t_(?:L|SL|R))\s+(\S+)\s*\(\s*\.A\(([^()]+)\),\s*\.Y\((res_data\[\d+\])\)\);}
set buffers [regexp -all -inline $pattern $text]
if {![llength $buffers]} {
  error "no res_data output buffer in $source"
}
set wires {}
set cells {}
foreach {whole master name input port} $buffers {
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set output [expr {$stage == $stages ? $port : "${name}_slow_$stage"}]
    if {$stage < $stages} {
      append wires " wire ${name}_slow_$stage;\n"
    }
    append cells " HB4xp67_ASAP7_75t_L ${name}_delay_$stage (.A($net),\n    .Y($output));\n"
    set net $output
  }
  set text [string map [list $whole ""] $text]
}
if {![regsub {\nendmodule} $text "\n$wires$cells\nendmodule" text]} {
  error "no endmodule in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
puts "put $stages delay cells in front of [expr {[llength $buffers] / 5}] res_data ports"
