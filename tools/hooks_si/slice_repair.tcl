# Release 2.1's top repairs from the clock tree on as release 2.0's (tools/hooks/slice_repair.tcl),
# with the layout tool's crosstalk buffering off and without its own margins on late data, and
# with its delay for switching neighbours on or off as the settings say (repair_crosstalk_term).
# The parts are kept in the database, so the routing step inherits them, and the final step's
# reports leave the term out again (plain_timing.tcl).
source [file join [file dirname [info script]] .. hooks slice_repair.tcl]
set_signoff_parts -crosstalk_terms $::repair_crosstalk_term
