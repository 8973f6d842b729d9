lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# PORT LIST
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list]} {
  error "no module header in $source"
}
lassign $list first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
foreach port $ports {
  if {$port ni $names} {
    error "$source has no port $port"
  }
}
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
set text [string replace $text $first $last [join $kept ",\n    "]]

# DECLARATIONS
foreach port $ports {
  set pattern "\\m(output)(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?)[string map {\[ \\\[ \] \\\]} $port]\\s*;"
  if {![regsub $pattern $text "wire\\2$port;" text]} {
    error "$source declares no output $port"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
