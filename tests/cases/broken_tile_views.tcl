# Writes copies of the tile's hand-off constraints and parasitics with three faults: the
# constraints name cfg_write for the port cfg_we, so that a constraint matches nothing and
# cfg_we has no input delay, and the parasitics leave out the net of the first *D_NET. The
# session check must find all three.
lassign $argv source_sdc target_sdc source_spef target_spef

set file [open $source_sdc]
set text [read $file]
close $file
set count [regsub -all {\mcfg_we\M} $text cfg_write text]
if {!$count} {
  error "no cfg_we in $source_sdc"
}
set file [open $target_sdc w]
puts -nonewline $file $text
close $file

set input [open $source_spef]
set output [open $target_spef w]
set state before
while {[gets $input line] >= 0} {
  if {$state eq "before" && [string match "*D_NET *" $line]} {
    set state skipping
    puts "left out [lindex $line 1]"
  }
  if {$state eq "skipping"} {
    if {[string match "*END*" $line]} {
      set state after
    }
    continue
  }
  puts $output $line
}
close $input
close $output
