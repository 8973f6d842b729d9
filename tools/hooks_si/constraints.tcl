# Release 2.1 reads the constraints as release 2.0 does (tools/hooks/constraints.tcl): the layout
# tool's sign-off aim, port buffers kept, and its crosstalk buffering off. A level whose settings
# name weak drivers keeps them out of every repair of every step.
source [file join [file dirname [info script]] .. hooks constraints.tcl]
if {[info exists ::weak_drivers] && $::weak_drivers_everywhere} {
  set_dont_use $::weak_drivers
}
