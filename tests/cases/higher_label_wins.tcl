# Writes a copy of the reference model whose nearest-point search gives a tie in distance to the
# higher label. The tile bench's tie run must find that the tile disagrees.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set compare "point_label(points\[p\])\} < \{point_distance\[winner\], point_label(points\[winner\])\}"
set reversed "~point_label(points\[p\])\} < \{point_distance\[winner\], ~point_label(points\[winner\])\}"
if {[string first $compare $text] < 0} {
  error "no compare of distance and label in $source"
}
set text [string map [list $compare $reversed] $text]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "ties in distance go to the higher label in $target"
