# The layout tool's sign-off aim, with its delay for switching neighbours on (::crosstalk_term 1)
# or off (0), and with its own margins on late data left out both ways, so that the two timings
# differ by that delay alone (scripts/crosstalk_margin.tcl). Inputs of a gate that carry one
# signal are timed one by one, as sign-off times them: timed as switching together, one OA332
# whose three inputs share a net read 6.3 ps slower than at sign-off, and the session's slack of
# the tile's res_data[68] 7.2 ps under sign-off's.
set_signoff_aim
set_signoff_parts -crosstalk_terms $::crosstalk_term -fitted_terms 0
set_joint_inputs 0
