# Writes a copy of the tile netlist in which one scan flop is left out of its chain: the next
# flop's SI is joined to the SI net of the one before. The shift check must find that chain one
# flop short.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# Scan flops by instance, with the nets on their SI and QN pins.
set si_of {}
set si_text {}
set qn_of {}
foreach {whole master name pins} [regexp -all -inline {(SDFH\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  if {[regexp {\.SI\(([^()]+)\)} $pins -> si] && [regexp {\.QN\(([^()]+)\)} $pins -> qn]} {
    dict set si_of $name [string trim $si]
    dict set si_text $name $si
    dict set qn_of [string trim $qn] $name
  }
}

# A flop whose SI comes straight from another flop's QN, and whose own QN goes straight on.
set skipped ""
dict for {name si} $si_of {
  if {[dict exists $qn_of $si]} {
    set previous [dict get $qn_of $si]
    if {[dict exists $si_of $previous]} {
      set skipped $previous
      set next $name
      break
    }
  }
}
if {$skipped eq ""} {
  error "no scan link from QN to SI in $source"
}

# The next flop takes the SI net of the skipped one. An escaped name keeps its closing space.
set pattern "(SDFH\\w+\\s+[string map {\\ \\\\ \[ \\\[ \] \\\] . \\. $ \\$} $next]\\s*\\(\[^;\]*\\.SI\\()(\[^()\]+)(\\))"
if {![regsub $pattern $text "\\1[string map {\\ \\\\ & \\&} [dict get $si_text $skipped]]\\3" text]} {
  error "no SI pin of $next in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
puts "left $skipped out of its chain: $next now takes [dict get $si_of $skipped]"
