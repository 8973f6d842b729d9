# The repair on the routed top with the layout tool's delay for switching neighbours on
# (routed_crosstalk_term), without its own margins on late data, and without its crosstalk
# buffering.
set_signoff_parts -crosstalk_terms $::routed_crosstalk_term -fitted_terms 0 -noise_cures 0
