# The layout tool's estimate of what switching neighbours add to the routed wires' delays, with
# its own margins on late data left out, as the plain timing hook leaves them out.
set_signoff_parts -crosstalk_terms 1 -fitted_terms 0
