# Sign-off times the extracted layout with the constraints' derates alone. The layout tool's aim
# adds a delay for switching neighbours and margins of its own on late data, which made the
# routed top read 3.0 ps of worst setup slack where sign-off read 70.2 ps, and 0.2 ps of hold at
# FF against 7.1 ps. Those parts are turned off, and the rest of the aim stays.
set_signoff_parts -crosstalk_terms 0 -fitted_terms 0
