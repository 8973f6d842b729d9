# The final step's reports time as sign-off does, as in release 2.0 (tools/hooks/plain_timing.tcl).
source [file join [file dirname [info script]] .. hooks plain_timing.tcl]
